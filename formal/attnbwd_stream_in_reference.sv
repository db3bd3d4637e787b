// Stream input port before the block compare was shared by both steps (RTL of commit e6dc19c),
// kept as the reference for formal/stream_in_last_block.sby, which proves the port after that change
// (formal/attnbwd_stream_in_ready_reference.sv) equal to it.
// Stream input port and the sequencer that tags each beat with its section.
module attnbwd_stream_in_reference (
  input  logic clk,
  input  logic rst_n,
  input  logic port_open_next,
  input  logic job_start,
  input  logic [15:0] block_count,
  input  logic buffer_release,
  input  logic release_buffer,
  input  logic d_release,
  input  logic stream_in_valid,
  output logic stream_in_ready,
  input  logic [255:0] stream_in_data,
  output logic beat_valid,
  output logic beat_kv,
  output logic beat_header,
  output logic beat_do,
  output logic beat_q,
  output logic beat_p,
  output logic beat_o,
  output logic beat_last,
  output logic beat_buffer,
  output logic [7:0] beat_index,
  output logic [255:0] beat_data
);

  typedef enum logic [2:0] {
    SECTION_KV,
    SECTION_HEADER,
    SECTION_DO,
    SECTION_Q,
    SECTION_P,
    SECTION_O,
    SECTION_END
  } section_t;

  typedef struct packed {
    section_t section;
    logic [7:0] index;
    logic [15:0] block;
  } position_t;

  position_t position;       // beat in the pin register, or the next beat
  position_t next_position;
  position_t after_position;
  logic taken;
  logic pin_valid;
  logic [255:0] pin_data;
  logic [1:0] buffer_free;
  logic d_free;
  logic ready_next;
  logic ready_load;

  function automatic position_t step(position_t current, logic [15:0] blocks);
    position_t following;
    following = current;
    following.index = current.index + 8'd1;
    case (current.section)
      SECTION_KV: begin
        if (current.index == 8'd255) begin
          following.section = SECTION_HEADER;
          following.block = 16'd0;
        end
      end
      SECTION_HEADER: begin
        following.section = SECTION_DO;
        following.index = 8'd0;
      end
      SECTION_DO: begin
        if (current.index == 8'd255) begin
          following.section = SECTION_Q;
        end
      end
      SECTION_Q: begin
        if (current.index == 8'd255) begin
          following.section = SECTION_P;
        end
      end
      SECTION_P: begin
        if (current.index == 8'd63) begin
          following.section = SECTION_O;
          following.index = 8'd0;
        end
      end
      SECTION_O: begin
        if (current.index == 8'd255) begin
          if (current.block == blocks - 16'd1) begin
            following.section = SECTION_END;
          end else begin
            following.section = SECTION_HEADER;
          end
          following.block = current.block + 16'd1;
        end
      end
      default: begin
        following = current;
      end
    endcase
    return following;
  endfunction

  function automatic logic accepts(position_t beat, logic [1:0] free, logic d_ready);
    case (beat.section)
      SECTION_HEADER: return free[beat.block[0]];
      SECTION_O: return beat.index != 8'd0 || d_ready;
      SECTION_END: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= stream_in_data;
  end

  // POSITION
  // The accept at the coming edge is not known when ready is formed, because
  // stream_in_valid arrives late at the pin. Ready therefore allows for both the
  // next beat and the one after it.
  assign next_position = pin_valid ? step(position, block_count) : position;
  assign after_position = step(next_position, block_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position.section <= SECTION_END;
      position.index <= 8'd0;
      position.block <= 16'd0;
    end else if (job_start) begin
      position.section <= SECTION_KV;
      position.index <= 8'd0;
      position.block <= 16'd0;
    end else begin
      position <= next_position;
    end
  end

  // BUFFER AND D OWNERSHIP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_free <= 2'b00;
      d_free <= 1'b0;
    end else if (job_start) begin
      buffer_free <= 2'b11;
      d_free <= 1'b1;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_release && release_buffer == buffer[0]) begin
          buffer_free[buffer] <= 1'b1;
        end else if (pin_valid && position.section == SECTION_HEADER && position.block[0] == buffer[0]) begin
          buffer_free[buffer] <= 1'b0;
        end
      end
      if (d_release) begin
        d_free <= 1'b1;
      end else if (pin_valid && position.section == SECTION_O && position.index == 8'd0) begin
        d_free <= 1'b0;
      end
    end
  end

  // READY
  // Ready for the next cycle follows the transfer at the coming edge, taken from the pin.
  // No beat is taken in the cycle after an O beat, so that the D unit reads each O beat
  // from the centre stage of the write bus in two halves.
  assign taken = stream_in_valid & stream_in_ready;

  always_comb begin
    if (taken) begin
      ready_next = accepts(after_position, buffer_free, d_free) && next_position.section != SECTION_O;
    end else begin
      ready_next = accepts(next_position, buffer_free, d_free);
    end
  end

  assign ready_load = rst_n & ~job_start & ready_next;

  // The pin copy carries the port gate.
  always_ff @(posedge clk) begin
    stream_in_ready <= ready_load & port_open_next;
  end

  // BEAT TAGS
  assign beat_valid = pin_valid;
  assign beat_kv = position.section == SECTION_KV;
  assign beat_header = position.section == SECTION_HEADER;
  assign beat_do = position.section == SECTION_DO;
  assign beat_q = position.section == SECTION_Q;
  assign beat_p = position.section == SECTION_P;
  assign beat_o = position.section == SECTION_O;
  assign beat_last = position.index == (position.section == SECTION_P ? 8'd63 : 8'd255);
  assign beat_buffer = position.block[0];
  assign beat_index = position.index;
  assign beat_data = pin_data;

endmodule
