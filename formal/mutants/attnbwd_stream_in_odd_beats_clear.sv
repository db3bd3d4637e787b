// Stream input port in which every beat of an odd block clears buffer 1's free flag (top mutant 0).
module attnbwd_stream_in_odd_beats_clear (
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

  typedef struct packed {
    logic [1:0] header;      // header beat, by buffer
    logic o_first;
    logic o;
    logic o_last;
  } lookahead_t;

  position_t position;       // beat in the pin register, or the next beat
  position_t next_position;
  lookahead_t [2:0] ahead;   // position and the two beats after it
  lookahead_t next_flags;
  lookahead_t after_flags;
  logic at_end;              // position at SECTION_END
  logic last_beat;
  logic taken;
  logic pin_valid;
  logic [255:0] pin_data;
  logic [1:0] buffer_free;
  logic d_free;
  logic ready_next;
  logic ready_if_taken;
  logic ready_if_idle;
  logic [15:0] following_block;  // position.block + 1
  logic [15:0] job_block_count;
  logic last_block;
  logic ready_load;

  // last_block tells whether the beat's block is the job's last, which matters only at the
  // end of an O section.
  function automatic position_t step(position_t current, logic last_block);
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
          if (last_block) begin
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

  // The flags of the beat three on from the given one, as the step above would give them
  // with last_block low. They are written out from the compares to keep the three steps'
  // index carries off the flag registers' inputs.
  function automatic lookahead_t third_lookahead(position_t beat);
    lookahead_t flags;
    flags = '0;
    case (beat.section)
      SECTION_KV: begin
        flags.header[0] = beat.index == 8'd253;
      end
      SECTION_P: begin
        flags.o_first = beat.index == 8'd61;
        flags.o = beat.index >= 8'd61 && beat.index <= 8'd63;
      end
      SECTION_O: begin
        flags.header[0] = beat.index == 8'd253 && beat.block[0];
        flags.header[1] = beat.index == 8'd253 && !beat.block[0];
        flags.o = beat.index <= 8'd252;
        flags.o_last = beat.index == 8'd252;
      end
      default: begin
      end
    endcase
    return flags;
  endfunction

  function automatic logic accepts(lookahead_t beat, logic [1:0] free, logic d_ready);
    return (beat.header & ~free) == 2'b00 && (!beat.o_first || d_ready);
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

  // JOB BLOCK COUNT
  // The last-block compare reads this copy, because job control's block_count stands at the
  // centre of the spine. The copy is taken at job_start, one edge after block_count is loaded,
  // and job_start overrides every register that the compare reaches in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_block_count <= 16'd0;
    end else if (job_start) begin
      job_block_count <= block_count;
    end
  end

  // POSITION
  // The block after position's is kept in its own register, so that the last-block compare
  // is an equality with the block count and needs no decrement behind it. The block is 0
  // throughout the KV section, so only the end of an O section moves it.
  assign last_block = following_block == job_block_count;
  assign next_position = pin_valid ? step(position, last_block) : position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position.section <= SECTION_END;
      position.index <= 8'd0;
      position.block <= 16'd0;
      following_block <= 16'd1;
    end else if (job_start) begin
      position.section <= SECTION_KV;
      position.index <= 8'd0;
      position.block <= 16'd0;
      following_block <= 16'd1;
    end else begin
      position <= next_position;
      if (pin_valid && ahead[0].o_last) begin
        following_block <= following_block + 16'd1;
      end
    end
  end

  // LOOK-AHEAD FLAGS
  // The flags of the position and of the two beats after it are formed as if the block were
  // not the job's last. The last-block compare matters only when the last beat of an O
  // section is taken, and it is applied there, to ready and to the flags.
  assign last_beat = pin_valid && ahead[0].o_last && last_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_end <= 1'b1;
      ahead <= '0;
    end else if (job_start) begin
      at_end <= 1'b0;
      ahead <= '0;
    end else if (last_beat) begin
      at_end <= 1'b1;
      ahead <= '0;
    end else if (pin_valid) begin
      ahead[0] <= ahead[1];
      ahead[1] <= ahead[2];
      ahead[2] <= third_lookahead(position);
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
        end else if (pin_valid && (position.section == SECTION_HEADER || buffer[0]) && position.block[0] == buffer[0]) begin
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
  // Both outcomes are formed from registered state, so that stream_in_valid only selects
  // between them. No beat is taken in the cycle after an O beat, so that the D unit reads
  // each O beat from the centre stage of the write bus in two halves.
  assign next_flags = pin_valid ? ahead[1] : ahead[0];
  assign after_flags = pin_valid ? ahead[2] : ahead[1];
  assign taken = stream_in_valid & stream_in_ready;

  always_comb begin
    ready_if_taken = accepts(after_flags, buffer_free, d_free) && !next_flags.o;
    ready_if_idle = accepts(next_flags, buffer_free, d_free);
    if (at_end || last_beat) begin
      ready_next = 1'b0;
    end else begin
      ready_next = taken ? ready_if_taken : ready_if_idle;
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
