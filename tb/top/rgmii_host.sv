// RGMII host side: PHY receive driver and transmit decoder
`timescale 1ps / 1ps

// Frames from the host to the module, with RXD and RX_CTL centred on both
// RXC edges at the pins
module rgmii_sender (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);
  import tb_top_pkg::*;

  real half_period_ps = 4000.0;
  bit  running        = 1'b1;

  // Symbols waiting to go out: bit 9 error, bit 8 data valid, bits 7-0 data
  logic [9:0] symbols [$];
  logic [9:0] current  = 10'd0;
  int         frames_queued = 0;
  int         frames_sent   = 0;
  longint     symbols_pushed = 0;
  longint     symbols_taken  = 0;
  longint     frame_last [$];
  realtime    last_frame_end = 0.0;

  // Recovered receive clock of the PHY, off by a few ppm
  initial begin
    real    ppm;
    real    origin;
    longint half_cycles;
    if (!$value$plusargs("rx_ppm=%f", ppm))
      ppm = -70.0;
    half_period_ps = 4000.0 * (1.0 + ppm * 1.0e-6);
    rxc         = 1'b0;
    rxd         = 4'd0;
    rx_ctl      = 1'b0;
    half_cycles = 0;
    origin      = 0.0;
    forever begin
      // Hold the pin while stopped, and restart on a fresh edge grid
      if (!running) begin
        wait (running);
        origin      = $realtime;
        half_cycles = 0;
      end
      half_cycles++;
      #(origin + half_cycles * half_period_ps - $realtime);
      rxc = !rxc;
      #1;
    end
  end

  // Low nibble and RX_DV for the next rising edge
  always @(negedge rxc) begin
    if (symbols.size() > 0) begin
      current = symbols.pop_front();
      if (frame_last.size() > 0 && frame_last[0] == symbols_taken) begin
        void'(frame_last.pop_front());
        frames_sent++;
        last_frame_end = $realtime;
      end
      symbols_taken++;
    end else
      current = 10'd0;
    #(half_period_ps / 2.0);
    rxd    = current[3:0];
    rx_ctl = current[8];
  end

  // High nibble and RX_DV xor RX_ER for the falling edge
  always @(posedge rxc) begin
    #(half_period_ps / 2.0);
    rxd    = current[7:4];
    rx_ctl = current[8] ^ current[9];
  end

  // Queue one frame with preamble, start delimiter and the gap after it
  task automatic send(input byte_queue_t frame);
    for (int index = 0; index < 7; index++)
      symbols.push_back({2'b01, 8'h55});
    symbols.push_back({2'b01, 8'hD5});
    foreach (frame[index])
      symbols.push_back({2'b01, frame[index]});
    symbols_pushed += 8 + frame.size();
    frame_last.push_back(symbols_pushed - 1);
    for (int index = 0; index < 12; index++)
      symbols.push_back(10'd0);
    symbols_pushed += 12;
    frames_queued++;
  endtask

endmodule

// Frames from the module, decoded from TXD and TX_CTL on both TXC edges
module rgmii_monitor (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);
  import tb_top_pkg::*;

  // Decoded frames, from the destination address to the FCS
  logic [7:0] frame_bytes   [$];
  int         frame_lengths [$];
  realtime    frame_starts  [$];
  realtime    frame_ends    [$];
  int         preamble_bad  [$];
  int         frames_decoded = 0;

  int         error_symbols  = 0;
  int         short_gaps     = 0;
  int         gap_symbols    = 100;

  logic [3:0] low_nibble;
  logic       rise_ctl;
  logic [7:0] collected [$];
  bit         active = 0;
  realtime    start_time;

  always @(posedge txc) begin
    low_nibble = txd;
    rise_ctl   = tx_ctl;
  end

  always @(negedge txc) begin
    logic [7:0] value;
    logic       error;
    value = {txd, low_nibble};
    error = rise_ctl ^ tx_ctl;
    if (error)
      error_symbols++;
    if (rise_ctl) begin
      if (!active) begin
        active     = 1;
        start_time = $realtime;
        collected.delete();
        if (gap_symbols < 12)
          short_gaps++;
      end
      collected.push_back(value);
    end else begin
      if (active)
        finish();
      active = 0;
      if (gap_symbols < 1000)
        gap_symbols++;
    end
    if (rise_ctl)
      gap_symbols = 0;
  end

  // Strip the preamble and hand the frame over
  function automatic void finish();
    int preamble;
    preamble = 0;
    while (preamble < collected.size() && collected[preamble] == 8'h55)
      preamble++;
    if (preamble != 7 || preamble >= collected.size() || collected[preamble] != 8'hD5)
      preamble_bad.push_back(1);
    else
      preamble_bad.push_back(0);
    if (preamble < collected.size() && collected[preamble] == 8'hD5)
      preamble++;
    for (int index = preamble; index < collected.size(); index++)
      frame_bytes.push_back(collected[index]);
    frame_lengths.push_back(collected.size() - preamble);
    frame_starts.push_back(start_time);
    frame_ends.push_back($realtime);
    frames_decoded++;
  endfunction

endmodule
