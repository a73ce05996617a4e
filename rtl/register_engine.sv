// Register protocol engine
module register_engine (
  input  logic        link_clk,
  input  logic        link_rst,

  input  logic        request_valid,
  input  logic [7:0]  request_byte,
  input  logic        request_last,
  output logic        request_ready,
  input  logic [47:0] request_source,

  output logic        bus_request,
  output logic        bus_write,
  output logic [23:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic [2:0]  bus_status,

  output logic        commit_request,
  output logic [1:0]  commit_mask,
  output logic [1:0]  commit_sets,
  input  logic        commit_done,
  input  logic [2:0]  commit_status,
  input  logic [1:0]  active_sets,

  input  logic [15:0] module_id,

  output logic        response_valid,
  output logic [7:0]  response_byte,
  output logic        response_last,
  input  logic        response_ready,
  output logic [47:0] response_destination
);

  // Local copy of link_rst, so that no logic here waits on the reset net
  // of the whole link. Everything below acts on it a cycle after link_rst.
  logic local_rst = 1'b1;

  (* keep *)
  always_ff @(posedge link_clk)
    local_rst <= link_rst;

  localparam int REQUEST_HEADER  = 10;
  localparam int RESPONSE_HEADER = 13;
  localparam int PAYLOAD_LIMIT   = 1500;
  localparam int RESULT_LIMIT    = PAYLOAD_LIMIT - RESPONSE_HEADER;
  localparam int BUFFER_BYTES    = 2048;
  localparam int QUEUE_BYTES     = 8;

  localparam logic [7:0] TYPE_RESPONSE = 8'h10;
  localparam logic [7:0] VERSION       = 8'h01;

  localparam logic [7:0] OP_READ        = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_BLOCK_WRITE = 8'h03;
  localparam logic [7:0] OP_BLOCK_READ  = 8'h04;
  localparam logic [7:0] OP_COMMIT      = 8'h05;

  localparam logic [7:0] REQUEST_EXECUTED  = 8'd0;
  localparam logic [7:0] REQUEST_REPLAYED  = 8'd1;
  localparam logic [7:0] REQUEST_REJECTED  = 8'd2;
  localparam logic [7:0] REQUEST_MALFORMED = 8'd3;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_BAD  = 3'd2;

  // Request buffer
  logic [7:0]  request_memory [BUFFER_BYTES];
  logic [10:0] receive_index;
  logic        request_taken;
  logic        front_full;
  logic        front_release;

  // Take each byte into a register before it is parsed, so that the parser
  // works from registers and not from the receive queue. No byte is taken
  // after the last one until the request is released, so request_ready
  // falls in the same cycle as without the register.
  logic        last_taken;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic [47:0] request_source_held;

  assign request_ready = !last_taken && !local_rst;
  assign request_taken = request_valid && request_ready;

  always_ff @(posedge link_clk)
    if (local_rst || front_release)
      last_taken <= 1'b0;
    else if (request_taken && request_last)
      last_taken <= 1'b1;

  always_ff @(posedge link_clk) begin
    byte_valid <= request_taken;
    byte_data  <= request_byte;
    byte_last  <= request_last;
    if (request_taken && request_last)
      request_source_held <= request_source;
  end

  always_ff @(posedge link_clk)
    if (byte_valid)
      request_memory[receive_index] <= byte_data;

  // Parse while the request arrives
  typedef enum logic [1:0] {PARSE_HEADER, PARSE_CODE, PARSE_BODY, PARSE_DONE} parse_t;

  parse_t      parse;
  logic [15:0] request_sequence;
  logic [15:0] request_tag;
  logic [7:0]  request_operations;
  logic [7:0]  parse_left;
  logic        parse_final;
  logic        block_operation;
  logic        block_write_operation;
  logic [2:0]  body_index;
  logic [17:0] body_left;
  logic        body_final;
  logic [7:0]  count_high;
  logic [18:0] result_length;
  logic        unknown_code;
  logic        too_long;
  logic        request_malformed;

  logic [15:0] block_count;
  logic        count_byte;
  logic        values_follow;
  logic [18:0] result_add;
  logic        result_full;

  assign block_count   = {count_high, byte_data};
  assign count_byte    = parse == PARSE_BODY && body_index == 3'd5 && block_operation;
  assign values_follow = count_byte && block_write_operation && block_count != 16'd0;
  assign result_full   = result_length > 19'(RESULT_LIMIT);

  always_comb begin
    result_add = '0;
    if (parse == PARSE_CODE)
      case (byte_data)
        OP_READ:                      result_add = 19'd6;
        OP_WRITE:                     result_add = 19'd2;
        OP_BLOCK_WRITE, OP_BLOCK_READ: result_add = 19'd4;
        OP_COMMIT:                    result_add = 19'd3;
        default: ;
      endcase
    else if (count_byte && !block_write_operation)
      result_add = {1'b0, block_count, 2'b00};
  end

  assign request_malformed = parse != PARSE_DONE || unknown_code || too_long || result_full;

  always_ff @(posedge link_clk)
    if (local_rst || front_release) begin
      front_full    <= 1'b0;
      parse         <= PARSE_HEADER;
      receive_index <= '0;
      result_length <= '0;
      unknown_code  <= 1'b0;
      too_long      <= 1'b0;

      // Clear the echoed fields, which a short request may not reach
      request_sequence   <= '0;
      request_tag        <= '0;
      request_operations <= '0;
    end else if (byte_valid) begin
      if (receive_index != '1)
        receive_index <= receive_index + 1'b1;
      if (receive_index == 11'(PAYLOAD_LIMIT))
        too_long <= 1'b1;

      // Stop adding once over the limit, so the sum cannot wrap
      if (!result_full)
        result_length <= result_length + result_add;

      if (byte_last)
        front_full <= 1'b1;

      case (parse)
        PARSE_HEADER: begin
          case (receive_index[3:0])
            4'd4: request_sequence[15:8] <= byte_data;
            4'd5: request_sequence[7:0]  <= byte_data;
            4'd6: request_tag[15:8]      <= byte_data;
            4'd7: request_tag[7:0]       <= byte_data;
            default: ;
          endcase
          if (receive_index == 11'(REQUEST_HEADER - 1)) begin
            request_operations <= byte_data;
            parse_left         <= byte_data;
            parse_final        <= byte_data == 8'd1;
            parse              <= byte_data == 8'd0 ? PARSE_DONE : PARSE_CODE;
          end
        end

        PARSE_CODE: begin
          block_operation       <= byte_data == OP_BLOCK_WRITE || byte_data == OP_BLOCK_READ;
          block_write_operation <= byte_data == OP_BLOCK_WRITE;
          body_index            <= '0;
          body_final            <= 1'b0;
          parse                 <= PARSE_BODY;
          case (byte_data)
            OP_READ:                       body_left <= 18'd4;
            OP_WRITE:                      body_left <= 18'd8;
            OP_BLOCK_WRITE, OP_BLOCK_READ: body_left <= 18'd6;
            OP_COMMIT:                     body_left <= 18'd2;
            default: begin
              unknown_code <= 1'b1;
              parse        <= PARSE_DONE;
            end
          endcase
        end

        PARSE_BODY: begin
          if (body_index != 3'd7)
            body_index <= body_index + 1'b1;
          if (body_index == 3'd4)
            count_high <= byte_data;

          // Count down the body. A block write extends it by its values.
          if (values_follow) begin
            body_left  <= {block_count, 2'b00};
            body_final <= 1'b0;
          end else begin
            body_left  <= body_left - 1'b1;
            body_final <= body_left == 18'd2;
            if (body_final) begin
              parse_left  <= parse_left - 1'b1;
              parse_final <= parse_left == 8'd2;
              parse       <= parse_final ? PARSE_DONE : PARSE_CODE;
            end
          end
        end

        default: ;
      endcase
    end

  // Fetch request bytes ahead of execution into a ring
  logic [7:0]  queue [QUEUE_BYTES];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [3:0]  queue_count;
  logic [2:0]  take_count;
  logic [10:0] fetch_position;
  logic [10:0] consume_position;
  logic        fetch;
  logic        fetched_valid;
  logic [7:0]  fetched;
  logic        held_valid;
  logic [7:0]  fetched_held;
  logic        fetch_restart;
  logic [10:0] restart_position;
  logic [31:0] queue_word;
  logic [15:0] queue_half;

  assign fetch      = queue_count + 4'(fetched_valid) + 4'(held_valid) < 4'(QUEUE_BYTES);
  assign queue_word = {queue[queue_read], queue[queue_read + 3'd1],
                       queue[queue_read + 3'd2], queue[queue_read + 3'd3]};
  assign queue_half = queue_word[31:16];

  always_ff @(posedge link_clk) begin
    fetched      <= request_memory[fetch_position];
    fetched_held <= fetched;
  end

  always_ff @(posedge link_clk)
    if (local_rst || fetch_restart) begin
      fetch_position   <= fetch_restart ? restart_position : 11'd0;
      consume_position <= fetch_restart ? restart_position : 11'd0;
      fetched_valid    <= 1'b0;
      held_valid       <= 1'b0;
      queue_read       <= '0;
      queue_write      <= '0;
      queue_count      <= '0;
    end else begin
      fetched_valid    <= fetch;
      held_valid       <= fetched_valid;
      consume_position <= consume_position + 11'(take_count);
      queue_read       <= queue_read + take_count;
      queue_count      <= queue_count - 4'(take_count) + 4'(held_valid);
      if (fetch)
        fetch_position <= fetch_position + 1'b1;
      if (held_valid)
        queue_write <= queue_write + 1'b1;
    end

  always_ff @(posedge link_clk)
    if (held_valid)
      queue[queue_write] <= fetched_held;

  // Response buffer, written a byte per cycle from chunks of up to six bytes
  logic [7:0]  response_memory [BUFFER_BYTES];
  logic [47:0] chunk;
  logic [2:0]  chunk_left;
  logic [10:0] chunk_address;
  logic        chunk_load;
  logic [47:0] chunk_data;
  logic [2:0]  chunk_size;
  logic [10:0] chunk_target;
  logic        writer_free;

  assign writer_free = chunk_left <= 3'd1;

  always_ff @(posedge link_clk)
    if (chunk_left != '0)
      response_memory[chunk_address] <= chunk[47:40];

  always_ff @(posedge link_clk)
    if (local_rst) begin
      chunk_left <= '0;
    end else if (chunk_load) begin
      chunk         <= chunk_data;
      chunk_left    <= chunk_size;
      chunk_address <= chunk_target;
    end else if (chunk_left != '0) begin
      chunk         <= chunk << 8;
      chunk_left    <= chunk_left - 1'b1;
      chunk_address <= chunk_address + 1'b1;
    end

  // Sequence state and the stored response
  typedef enum logic [3:0] {
    IDLE, OPERATION, DECODE, ADDRESS, COUNT, BLOCK, VALUE, LAUNCH, ACCESS, STORE,
    SETS, COMMIT, RESULT, FINISH
  } stage_t;

  stage_t      stage;
  logic [15:0] last;
  logic        stored_valid;
  logic [15:0] stored_tag;
  logic [7:0]  stored_count;
  logic [10:0] stored_length;
  logic        request_checked;
  logic        checked_malformed;
  logic        sequence_next;
  logic        sequence_repeat;

  // Judge the request a cycle after it is complete, when its fields and the
  // sequence state have settled
  always_ff @(posedge link_clk) begin
    request_checked   <= front_full && !front_release && !local_rst;
    checked_malformed <= request_malformed;
    sequence_next     <= request_sequence == last + 16'd1 &&
                         (request_sequence != 16'd0 || request_operations == 8'd0);
    sequence_repeat   <= request_sequence == last && stored_valid && request_tag == stored_tag;
  end

  // Sender fields
  logic        sending;
  logic [7:0]  send_status;
  logic [15:0] send_sequence;
  logic [15:0] send_tag;
  logic [15:0] send_expected;
  logic [7:0]  send_count;
  logic [10:0] send_total;
  logic [15:0] send_module;

  // Operation state
  logic [7:0]  operations_left;
  logic        operations_empty;
  logic [7:0]  code;
  logic        block_write;
  logic        block_read;
  logic [31:0] address;
  logic        next_address_bad;
  logic [31:0] write_value;
  logic [31:0] staged_value;
  logic        value_staged;
  logic [15:0] words_left;
  logic        words_final;
  logic        store_final;
  logic [15:0] words_done;
  logic [2:0]  operation_status;
  logic [31:0] read_value;
  logic [1:0]  sets_after;
  logic [10:0] result_position;
  logic [10:0] value_position;
  logic        access_done;
  logic [2:0]  access_status;
  logic [31:0] access_data;

  assign bus_address = address[23:0];
  assign bus_wdata   = write_value;

  // Addresses above the 24-bit bus are answered without an access. The flag
  // for the next word is a cycle late, which is safe because bus_done never
  // comes in the first cycle of an access.
  always_ff @(posedge link_clk)
    next_address_bad <= address[31:24] != 8'd0 || address[23:0] == 24'hFFFFFF;

  assign access_done   = stage == ACCESS && (bus_done || !bus_request);
  assign access_status = bus_request ? bus_status : STATUS_BAD;
  assign access_data   = bus_request ? bus_rdata : 32'd0;

  // Take nothing while a restart is pending, because the queue still holds old bytes
  always_comb begin
    take_count = 3'd0;
    if (!fetch_restart)
      case (stage)
        OPERATION: if (!operations_empty && queue_count >= 4'd1) take_count = 3'd1;
        ADDRESS:   if (queue_count >= 4'd4) take_count = 3'd4;
        COUNT:     if (queue_count >= 4'd2) take_count = 3'd2;
        VALUE:     if (queue_count >= 4'd4) take_count = 3'd4;
        SETS:      if (queue_count >= 4'd2) take_count = 3'd2;
        ACCESS:
          if (block_write && !value_staged && !words_final && queue_count >= 4'd4)
            take_count = 3'd4;
        default: ;
      endcase
  end

  // Result chunks. The data follows the stage alone, so bus_done only
  // reaches the load enable.
  logic [47:0] result_chunk;
  logic [2:0]  result_size;

  assign chunk_load = writer_free &&
                      ((access_done && block_read && access_status == STATUS_DONE) ||
                       stage == STORE || stage == RESULT);

  always_comb
    case (code)
      OP_READ: begin
        result_chunk = {code, 5'd0, operation_status, read_value};
        result_size  = 3'd6;
      end
      OP_WRITE: begin
        result_chunk = {code, 5'd0, operation_status, 32'd0};
        result_size  = 3'd2;
      end
      OP_BLOCK_WRITE, OP_BLOCK_READ: begin
        result_chunk = {code, 5'd0, operation_status, words_done, 16'd0};
        result_size  = 3'd4;
      end
      default: begin
        result_chunk = {code, 5'd0, operation_status, 6'd0, sets_after, 24'd0};
        result_size  = 3'd3;
      end
    endcase

  always_comb begin
    chunk_data   = {stage == STORE ? read_value : bus_rdata, 16'd0};
    chunk_size   = 3'd4;
    chunk_target = value_position;
    if (stage == RESULT) begin
      chunk_data   = result_chunk;
      chunk_size   = result_size;
      chunk_target = result_position;
    end
  end

  always_ff @(posedge link_clk)
    if (local_rst) begin
      stage          <= IDLE;
      last           <= 16'hFFFF;
      stored_valid   <= 1'b0;
      bus_request    <= 1'b0;
      commit_request <= 1'b0;
      value_staged   <= 1'b0;
      sending        <= 1'b0;
      front_release  <= 1'b0;
      fetch_restart  <= 1'b0;
    end else begin
      front_release <= 1'b0;
      fetch_restart <= 1'b0;

      // Clear the sender after its last byte
      if (response_valid && response_ready && response_last)
        sending <= 1'b0;

      case (stage)
        IDLE:
          if (request_checked && !sending && !front_release) begin
            send_sequence        <= request_sequence;
            send_tag             <= request_tag;
            send_expected        <= last + 16'd1;
            send_count           <= 8'd0;
            send_total           <= 11'(RESPONSE_HEADER);
            send_module          <= module_id;
            response_destination <= request_source_held;

            // Decide on the request as a whole
            if (checked_malformed) begin
              send_status   <= REQUEST_MALFORMED;
              sending       <= 1'b1;
              front_release <= 1'b1;
            end else if (sequence_next) begin
              send_count       <= request_operations;
              operations_left  <= request_operations;
              operations_empty <= request_operations == 8'd0;
              result_position  <= '0;
              fetch_restart    <= 1'b1;
              restart_position <= 11'(REQUEST_HEADER);
              stage            <= OPERATION;
            end else if (sequence_repeat) begin
              send_status   <= REQUEST_REPLAYED;
              send_count    <= stored_count;
              send_total    <= 11'(RESPONSE_HEADER) + stored_length;
              sending       <= 1'b1;
              front_release <= 1'b1;
            end else begin
              send_status   <= REQUEST_REJECTED;
              sending       <= 1'b1;
              front_release <= 1'b1;
            end
          end

        OPERATION:
          if (operations_empty) begin
            front_release <= 1'b1;
            stage         <= FINISH;
          end else if (take_count != '0) begin
            code       <= queue_word[31:24];
            words_done <= '0;
            stage      <= DECODE;
          end

        DECODE: begin
          bus_write   <= code == OP_WRITE || code == OP_BLOCK_WRITE;
          block_write <= code == OP_BLOCK_WRITE;
          block_read  <= code == OP_BLOCK_READ;
          stage       <= code == OP_COMMIT ? SETS : ADDRESS;
        end

        ADDRESS:
          if (take_count != '0) begin
            address <= queue_word;
            case (code)
              OP_READ:  stage <= LAUNCH;
              OP_WRITE: stage <= VALUE;
              default:  stage <= COUNT;
            endcase
          end

        COUNT:
          if (take_count != '0) begin
            words_left     <= queue_half;
            value_position <= result_position + 11'd4;
            stage          <= BLOCK;
          end

        BLOCK: begin
          words_final <= words_left == 16'd1;
          if (words_left == 16'd0) begin
            operation_status <= STATUS_DONE;
            stage            <= RESULT;
          end else begin
            stage <= block_write ? VALUE : LAUNCH;
          end
        end

        VALUE:
          if (take_count != '0) begin
            write_value <= queue_word;
            stage       <= LAUNCH;
          end

        LAUNCH: begin
          bus_request <= address[31:24] == 8'd0;
          stage       <= ACCESS;
        end

        ACCESS:
          if (!access_done) begin
            if (take_count != '0) begin
              staged_value <= queue_word;
              value_staged <= 1'b1;
            end
          end else begin
            operation_status <= access_status;
            read_value       <= access_data;
            bus_request      <= 1'b0;
            if (access_status == STATUS_DONE) begin
              words_done  <= words_done + 1'b1;
              words_left  <= words_left - 1'b1;
              words_final <= words_left == 16'd2;
            end

            if (block_write) begin
              value_staged <= 1'b0;
              if (access_status != STATUS_DONE || words_final) begin
                stage <= RESULT;

                // Skip the values after a failed word
                if (access_status != STATUS_DONE) begin
                  fetch_restart    <= 1'b1;
                  restart_position <= consume_position +
                                      11'({words_left - 16'd1 - 16'(value_staged), 2'b00});
                end
              end else begin
                address <= address + 32'd1;
                if (value_staged || take_count != '0) begin
                  write_value <= value_staged ? staged_value : queue_word;
                  bus_request <= !next_address_bad;
                end else begin
                  stage <= VALUE;
                end
              end
            end else if (block_read && access_status == STATUS_DONE) begin
              if (!writer_free) begin
                store_final <= words_final;
                stage       <= STORE;
              end else begin
                value_position <= value_position + 11'd4;
                if (words_final) begin
                  stage <= RESULT;
                end else begin
                  address     <= address + 32'd1;
                  bus_request <= !next_address_bad;
                end
              end
            end else begin
              stage <= RESULT;
            end
          end

        STORE:
          if (writer_free) begin
            value_position <= value_position + 11'd4;
            if (store_final) begin
              stage <= RESULT;
            end else begin
              address <= address + 32'd1;
              stage   <= LAUNCH;
            end
          end

        // Pass every commit on, even one that names the active sets, because
        // only the register file knows when proc_clk uses them
        SETS:
          if (take_count != '0) begin
            commit_mask    <= queue_word[25:24];
            commit_sets    <= queue_word[17:16];
            commit_request <= 1'b1;
            stage          <= COMMIT;
          end

        COMMIT:
          if (commit_done) begin
            commit_request   <= 1'b0;
            operation_status <= commit_status;
            sets_after       <= active_sets;
            stage            <= RESULT;
          end

        RESULT:
          if (writer_free) begin
            operations_left  <= operations_left - 1'b1;
            operations_empty <= operations_left == 8'd1;
            stage            <= OPERATION;
            case (code)
              OP_READ:        result_position <= result_position + 11'd6;
              OP_WRITE:       result_position <= result_position + 11'd2;
              OP_BLOCK_WRITE: result_position <= result_position + 11'd4;
              OP_BLOCK_READ:  result_position <= value_position;
              default:        result_position <= result_position + 11'd3;
            endcase
          end

        FINISH:
          if (chunk_left == '0) begin
            last          <= send_sequence;
            stored_valid  <= 1'b1;
            stored_tag    <= send_tag;
            stored_count  <= send_count;
            stored_length <= result_position;
            send_status   <= REQUEST_EXECUTED;
            send_expected <= send_sequence + 16'd1;
            send_total    <= 11'(RESPONSE_HEADER) + result_position;
            send_module   <= module_id;
            sending       <= 1'b1;
            stage         <= IDLE;
          end

        default:
          stage <= IDLE;
      endcase
    end

  // Send the header from registers and the results from the buffer
  localparam int OUT_DEPTH = 4;

  logic [10:0] send_position;
  logic [10:0] send_left;
  logic [10:0] result_address;
  logic        send_header;
  logic        send_armed;
  logic [7:0]  header_byte;
  logic        send_fetch;
  logic        send_pop;
  logic [1:0]  pipe_valid;
  logic [1:0]  pipe_header;
  logic [1:0]  pipe_last;
  logic [7:0]  pipe_byte [2];
  logic [7:0]  result_read;
  logic [7:0]  result_held;
  logic [2:0]  out_count;
  logic [1:0]  out_head;
  logic [1:0]  out_tail;
  logic [7:0]  out_byte [OUT_DEPTH];
  logic        out_last [OUT_DEPTH];

  always_comb
    case (send_position[3:0])
      4'd0:    header_byte = TYPE_RESPONSE;
      4'd1:    header_byte = VERSION;
      4'd2:    header_byte = send_module[15:8];
      4'd3:    header_byte = send_module[7:0];
      4'd4:    header_byte = send_sequence[15:8];
      4'd5:    header_byte = send_sequence[7:0];
      4'd6:    header_byte = send_tag[15:8];
      4'd7:    header_byte = send_tag[7:0];
      4'd8:    header_byte = send_expected[15:8];
      4'd9:    header_byte = send_expected[7:0];
      4'd10:   header_byte = send_status;
      4'd12:   header_byte = send_count;
      default: header_byte = 8'd0;
    endcase

  // Keep the bytes in flight within the output queue, counted without the
  // pop of this cycle, so that the fetch does not wait for the MAC. A queue
  // of four then still never runs dry inside a frame.
  assign send_pop   = response_valid && response_ready;
  assign send_fetch = send_armed && send_left != 11'd0 &&
                      out_count + 3'(pipe_valid[0]) + 3'(pipe_valid[1]) < 3'(OUT_DEPTH);

  // Register the buffer output once more, because its clock-to-out takes most of a cycle
  always_ff @(posedge link_clk) begin
    result_read <= response_memory[result_address];
    result_held <= result_read;
  end

  always_ff @(posedge link_clk)
    if (local_rst) begin
      send_armed    <= 1'b0;
      send_position <= '0;
      pipe_valid    <= '0;
      out_count     <= '0;
      out_head      <= '0;
      out_tail      <= '0;
    end else begin
      // Arm a cycle after sending rises, once send_total holds its new value
      if (!sending) begin
        send_armed     <= 1'b0;
        send_position  <= '0;
        result_address <= '0;
        send_header    <= 1'b1;
      end else if (!send_armed) begin
        send_armed <= 1'b1;
        send_left  <= send_total;
      end else if (send_fetch) begin
        send_position <= send_position + 1'b1;
        send_left     <= send_left - 1'b1;
        if (!send_header)
          result_address <= result_address + 1'b1;
        if (send_position == 11'(RESPONSE_HEADER - 1))
          send_header <= 1'b0;
      end

      pipe_valid   <= {pipe_valid[0], send_fetch};
      pipe_header  <= {pipe_header[0], send_header};
      pipe_last    <= {pipe_last[0], send_left == 11'd1};
      pipe_byte[0] <= header_byte;
      pipe_byte[1] <= pipe_byte[0];

      out_count <= out_count + 3'(pipe_valid[1]) - 3'(send_pop);
      if (send_pop)
        out_head <= out_head + 1'b1;
      if (pipe_valid[1])
        out_tail <= out_tail + 1'b1;
    end

  always_ff @(posedge link_clk)
    if (pipe_valid[1]) begin
      out_byte[out_tail] <= pipe_header[1] ? pipe_byte[1] : result_held;
      out_last[out_tail] <= pipe_last[1];
    end

  assign response_valid = out_count != 3'd0 && !local_rst;
  assign response_byte  = out_byte[out_head];
  assign response_last  = out_last[out_head];

endmodule
