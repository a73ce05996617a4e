// Unknown-value watch of one signal
`timescale 1ps / 1ps
module xcheck_watch #(
  parameter      NAME  = "signal",
  parameter int  WIDTH = 1,
  // Z is allowed, for a bus that the image releases
  parameter bit  ALLOW_Z = 1'b0
) (
  input wire             clock,
  input wire             reset,
  input wire [WIDTH-1:0] value,
  // A qualifier, such as the valid of a last flag, or 1
  input wire             enable,
  input wire             report
);

  integer samples  = 0;
  integer unknown  = 0;
  real    released = -1.0;
  real    first    = -1.0;

  // Judge every bit on both clock edges once the domain is out of reset
  function automatic bit is_bad(input [WIDTH-1:0] bits);
    integer index;
    is_bad = 1'b0;
    for (index = 0; index < WIDTH; index = index + 1)
      if (bits[index] === 1'bx || (bits[index] === 1'bz && !ALLOW_Z))
        is_bad = 1'b1;
  endfunction

  always @(clock)
    if (reset === 1'b0) begin
      if (released < 0.0)
        released = $realtime;
      samples = samples + 1;
      if (is_bad(enable) || enable && is_bad(value)) begin
        unknown = unknown + 1;
        if (first < 0.0) begin
          first = $realtime;
          $display("xcheck: %s is %b (qualifier %b) at %0.3f us, %0.3f us after its reset ended",
                   NAME, value, enable, $realtime / 1.0e6, ($realtime - released) / 1.0e6);
        end
      end
    end

  always @(posedge report)
    if (samples == 0)
      $display("CHECK %s FAIL never out of reset", NAME);
    else if (unknown != 0)
      $display("CHECK %s FAIL %0d of %0d samples unknown, first at %0.3f us", NAME, unknown,
               samples, first / 1.0e6);
    else
      $display("CHECK %s PASS %0d samples from %0.3f us", NAME, samples, released / 1.0e6);

endmodule
