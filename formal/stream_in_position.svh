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
  logic [1:0] header;
  logic o_first;
  logic o;
  logic o_last;
} lookahead_t;

// Step of the position with last_block low, as the reference steps it
function automatic position_t step(position_t current);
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
        following.section = SECTION_HEADER;
        following.block = current.block + 16'd1;
      end
    end
    default: begin
      following = current;
    end
  endcase
  return following;
endfunction

function automatic lookahead_t lookahead(position_t beat);
  lookahead_t flags;
  flags.header = 2'b00;
  flags.header[beat.block[0]] = beat.section == SECTION_HEADER;
  flags.o_first = beat.section == SECTION_O && beat.index == 8'd0;
  flags.o = beat.section == SECTION_O;
  flags.o_last = beat.section == SECTION_O && beat.index == 8'd255;
  return flags;
endfunction
