// Output FIFO of result beats with three output words that the stream output port shows in turn.
module attnbwd_out_fifo #(
  parameter int HOLD_FREE = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_on,             // assertions only: high once reset has reached the logic
  input  logic scan_en,
  input  logic port_open_next,
  input  logic push,
  input  logic [255:0] push_data,
  output logic hold,
  output logic empty,
  output logic stream_out_valid,
  input  logic stream_out_ready,
  output logic [255:0] stream_out_data
);

  // The free entries at hold take the beats pushed while hold travels down the advance
  // tree. The entries below them keep the port busy while the engine stalls for the hold
  // register and the tree's depth and its next beat moves up to the port.
  localparam int ENTRIES = 2 * HOLD_FREE + 3;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int WORDS = 3;
  localparam int GROUPS = 8;              // 32-bit groups of the port

  logic [255:0] entry [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic fifo_pop;
  logic [255:0] word [WORDS];
  logic [WORDS-1:0] word_full;
  logic [WORDS-1:0] word_full_refilled;
  logic [WORDS-1:0] fill_select;         // one-hot, the word refilled next
  logic [WORDS-1:0] show_select;         // one-hot, the word at the port
  logic refill;
  logic pop;

  function automatic logic [WORDS-1:0] next_word(logic [WORDS-1:0] select);
    return {select[WORDS-2:0], select[WORDS-1]};
  endfunction

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      hold <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(fifo_pop);
      hold <= (ENTRIES - int'(count)) <= HOLD_FREE;
    end
  end

  // STORAGE
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    attnbwd_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push & (write_pointer == POINTER_BITS'(index))) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk[index]) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  // OUTPUT WORDS
  // stream_out_ready comes late in the cycle, so it only steps the word select and clears a
  // full flag. The FIFO head refills a free word one edge later, and the refill, the pop and
  // every clock gate follow registered state alone. Two words keep one beat a cycle moving.
  // The third takes the head while the receiver holds the other two, so the entries hold no
  // more beats than with the head taken on the handshake, and hold rises no earlier.
  assign refill = ~|(word_full & fill_select) & (count != '0);
  assign fifo_pop = refill;
  assign pop = stream_out_valid & stream_out_ready;
  assign word_full_refilled = word_full | (fill_select & {WORDS{refill}});

  for (genvar index = 0; index < WORDS; index++) begin : g_word
    logic word_clk;

    attnbwd_clock_gate u_word_gate (
      .clk(clk),
      .enable((refill & fill_select[index]) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    logic [255:0] data;

    always_ff @(posedge word_clk) begin
      data <= entry[read_pointer];
    end

    assign word[index] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= WORDS'(1);
      show_select <= WORDS'(1);
      word_full <= '0;
    end else begin
      if (refill) begin
        fill_select <= next_word(fill_select);
      end
      if (pop) begin
        show_select <= next_word(show_select);
      end
      word_full <= word_full_refilled & ~(show_select & {WORDS{pop}});
    end
  end

  // PORT
  always_ff @(posedge clk) begin
    stream_out_valid <= rst_n & port_open_next
      & (pop ? |(word_full_refilled & next_word(show_select)) : |(word_full_refilled & show_select));
  end

  // The words' bits stand along the west edge in the rows of their pins, so each group
  // takes its own copy of the select. Synthesis would merge equal copies into one flop,
  // so each is a kit flop (a tree register) that steps from its own value.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WORDS-1:0] select;

    attnbwd_tree_reg #(
      .WIDTH(WORDS)
    ) u_select (
      .clk(clk),
      .in(~rst_n ? WORDS'(1) : pop ? next_word(select) : select),
      .out(select)
    );

    assign stream_out_data[32 * group +: 32] = ({32{select[0]}} & word[0][32 * group +: 32])
      | ({32{select[1]}} & word[1][32 * group +: 32])
      | ({32{select[2]}} & word[2][32 * group +: 32]);

    always_ff @(posedge clk) begin
      if (checks_on) begin
        assert (select == show_select)
          else $error("attnbwd_out_fifo: a copy of the word select differs from the select");
      end
    end
  end

  always_ff @(posedge clk) begin
    empty <= (count == '0) & ~|word_full;
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(push && int'(count) == ENTRIES && !fifo_pop))
        else $error("attnbwd_out_fifo: push into a full FIFO");
    end
  end

endmodule
