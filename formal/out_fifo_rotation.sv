// Output FIFO: the RTL and the reference, fed one stream of pushes and each with a receiver of
// its own, deliver the pushed beats in order, show valid only with a beat held, and drive empty
// and valid from the beats held, the RTL two cycles after a push and the reference three.
module out_fifo_rotation (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         port_open_next,
  input logic         push,
  input logic [255:0] push_data,
  input logic         ready_reference,
  input logic         ready_rtl,
  input logic         mark
);

  logic hold_reference;
  logic hold_rtl;
  logic empty_reference;
  logic empty_rtl;
  logic valid_reference;
  logic valid_rtl;
  logic [255:0] data_reference;
  logic [255:0] data_rtl;

  attnbwd_out_fifo_reference reference (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(1'b0),
    .scan_en(scan_en),
    .port_open_next(port_open_next),
    .push(push),
    .push_data(push_data),
    .hold(hold_reference),
    .empty(empty_reference),
    .stream_out_valid(valid_reference),
    .stream_out_ready(ready_reference),
    .stream_out_data(data_reference)
  );

  attnbwd_out_fifo rtl (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(1'b0),
    .scan_en(scan_en),
    .port_open_next(port_open_next),
    .push(push),
    .push_data(push_data),
    .hold(hold_rtl),
    .empty(empty_rtl),
    .stream_out_valid(valid_rtl),
    .stream_out_ready(ready_rtl),
    .stream_out_data(data_rtl)
  );

  // Slang reads the instance's depth in a constant only with --allow-hierarchical-const.
  localparam int ENTRIES = rtl.ENTRIES;
  localparam int POINTER_BITS = rtl.POINTER_BITS;

  // The RTL holds up to ENTRIES + 3 beats, in the entries and its three words.
  localparam int HELD_BITS = $clog2(ENTRIES + 4);

  if (reference.ENTRIES != ENTRIES) begin : g_depth
    $error("out_fifo_rotation: the reference and the RTL differ in depth");
  end

  // CLOCK AND INPUTS
  logic clk_past;
  logic started = 1'b0;

  step_past u_clk_past (
    .now(clk),
    .past(clk_past)
  );

  always_comb begin
    assume (clk != clk_past);
    // Functional mode: with scan_en high every gate is open and the scan flops' own select
    // (in the netlist, not in the RTL) takes the scan data, so no functional value is kept.
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(push && reference.count == ENTRIES && !reference.fifo_pop));
    assume (!(push && rtl.count == ENTRIES && !rtl.fifo_pop));
  end

  // BEATS HELD
  // One beat, pushed with mark high, is followed through both FIFOs.
  logic take_reference;
  logic take_rtl;
  logic reset_last;
  logic open_last;
  logic [1:0] pushed_last;
  logic [HELD_BITS-1:0] held_reference;
  logic [HELD_BITS-1:0] held_rtl;
  logic held_none_reference;
  logic held_none_rtl;
  logic settled;
  logic marked;
  logic [255:0] marked_data;
  logic inside_reference;
  logic inside_rtl;
  logic [HELD_BITS-1:0] ahead_reference;
  logic [HELD_BITS-1:0] ahead_rtl;
  logic taken_reference;
  logic taken_rtl;
  logic [255:0] taken_data_reference;
  logic [255:0] taken_data_rtl;

  assign take_reference = valid_reference & ready_reference;
  assign take_rtl = valid_rtl & ready_rtl;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
    reset_last <= rst_n;
    open_last <= port_open_next;
    pushed_last <= rst_n ? {pushed_last[0], push} : 2'b00;
    held_none_reference <= held_reference == '0;
    held_none_rtl <= held_rtl == '0;
    if (!rst_n) begin
      held_reference <= '0;
      held_rtl <= '0;
      marked <= 1'b0;
      inside_reference <= 1'b0;
      inside_rtl <= 1'b0;
      taken_reference <= 1'b0;
      taken_rtl <= 1'b0;
    end else begin
      held_reference <= held_reference + HELD_BITS'(push) - HELD_BITS'(take_reference);
      held_rtl <= held_rtl + HELD_BITS'(push) - HELD_BITS'(take_rtl);
      if (push && mark && !marked) begin
        marked <= 1'b1;
        marked_data <= push_data;
        inside_reference <= 1'b1;
        inside_rtl <= 1'b1;
        ahead_reference <= held_reference - HELD_BITS'(take_reference);
        ahead_rtl <= held_rtl - HELD_BITS'(take_rtl);
      end
      if (inside_reference && take_reference) begin
        if (ahead_reference == '0) begin
          inside_reference <= 1'b0;
          taken_reference <= 1'b1;
          taken_data_reference <= data_reference;
        end else begin
          ahead_reference <= ahead_reference - 1'b1;
        end
      end
      if (inside_rtl && take_rtl) begin
        if (ahead_rtl == '0) begin
          inside_rtl <= 1'b0;
          taken_rtl <= 1'b1;
          taken_data_rtl <= data_rtl;
        end else begin
          ahead_rtl <= ahead_rtl - 1'b1;
        end
      end
    end
  end

  // PLACE OF THE MARKED BEAT
  // The reference holds its beats in the pin register, the next word and the entries from
  // the read pointer, in that order, and the RTL in the full words from the one shown and
  // then the entries.
  function automatic logic [POINTER_BITS-1:0] entry_at(logic [POINTER_BITS-1:0] read_pointer,
      logic [HELD_BITS-1:0] position);
    logic [HELD_BITS:0] sum;
    sum = (HELD_BITS + 1)'(read_pointer) + (HELD_BITS + 1)'(position);
    return sum >= 2 * ENTRIES ? POINTER_BITS'(sum - 2 * ENTRIES)
      : sum >= ENTRIES ? POINTER_BITS'(sum - ENTRIES) : POINTER_BITS'(sum);
  endfunction

  logic [HELD_BITS-1:0] held_in_reference;
  logic [1:0] next_words_reference;
  logic [255:0] marked_in_reference;
  logic [HELD_BITS-1:0] held_in_rtl;
  logic [1:0] words_full;
  logic [1:0] shown;
  logic [2:0] full_from_shown;
  logic [2:0] fill_expected;
  logic [2:0] word_at_mark;
  logic [255:0] marked_in_rtl;

  always_comb begin
    next_words_reference = 2'(reference.out_valid) + 2'(reference.next_valid);
    held_in_reference = HELD_BITS'(reference.count) + HELD_BITS'(next_words_reference);
    if (ahead_reference < HELD_BITS'(reference.out_valid)) begin
      marked_in_reference = reference.stream_out_data;
    end else if (ahead_reference < HELD_BITS'(next_words_reference)) begin
      marked_in_reference = reference.next_data;
    end else begin
      marked_in_reference = reference.entry[entry_at(reference.read_pointer,
        ahead_reference - HELD_BITS'(next_words_reference))];
    end

    words_full = 2'(rtl.word_full[0]) + 2'(rtl.word_full[1]) + 2'(rtl.word_full[2]);
    held_in_rtl = HELD_BITS'(rtl.count) + HELD_BITS'(words_full);
    shown = rtl.show_select[1] ? 2'd1 : rtl.show_select[2] ? 2'd2 : 2'd0;
    full_from_shown = shown == 2'd1 ? {rtl.word_full[0], rtl.word_full[2], rtl.word_full[1]}
      : shown == 2'd2 ? {rtl.word_full[1], rtl.word_full[0], rtl.word_full[2]} : rtl.word_full;
    fill_expected = words_full == 2'd1 ? {rtl.show_select[1:0], rtl.show_select[2]}
      : words_full == 2'd2 ? {rtl.show_select[0], rtl.show_select[2:1]} : rtl.show_select;
    word_at_mark = ahead_rtl == 1 ? {rtl.show_select[1:0], rtl.show_select[2]}
      : ahead_rtl == 2 ? {rtl.show_select[0], rtl.show_select[2:1]} : rtl.show_select;
    if (ahead_rtl < HELD_BITS'(words_full)) begin
      marked_in_rtl = word_at_mark[1] ? rtl.word[1] : word_at_mark[2] ? rtl.word[2] : rtl.word[0];
    end else begin
      marked_in_rtl = rtl.entry[entry_at(rtl.read_pointer, ahead_rtl - HELD_BITS'(words_full))];
    end
  end

  // PROPERTIES
  always_comb begin
    if (started) begin
      // beats delivered
      assert (marked == (inside_reference || taken_reference) && marked == (inside_rtl || taken_rtl));
      if (inside_reference) begin
        assert (ahead_reference < held_reference && marked_in_reference == marked_data);
      end
      if (inside_rtl) begin
        assert (ahead_rtl < held_rtl && marked_in_rtl == marked_data);
      end
      if (inside_reference && ahead_reference == '0 && valid_reference) begin
        assert (data_reference == marked_data);
      end
      if (inside_rtl && ahead_rtl == '0 && valid_rtl) begin
        assert (data_rtl == marked_data);
      end
      if (taken_reference) begin
        assert (!inside_reference && taken_data_reference == marked_data);
      end
      if (taken_rtl) begin
        assert (!inside_rtl && taken_data_rtl == marked_data);
      end
      if (taken_reference && taken_rtl) begin
        assert (taken_data_rtl == taken_data_reference);
      end
      assert (!valid_reference || held_reference != '0);
      assert (!valid_rtl || held_rtl != '0);

      // valid and full rate
      assert (valid_rtl == (reset_last && open_last && held_rtl > HELD_BITS'(pushed_last[0])));
      assert (valid_reference == (reset_last && open_last
        && held_reference > HELD_BITS'(pushed_last[0]) + HELD_BITS'(pushed_last[1])));

      // empty
      if (settled) begin
        assert (empty_reference == held_none_reference);
        assert (empty_rtl == held_none_rtl);
      end

      // reference state
      assert (reference.count <= ENTRIES && reference.read_pointer < ENTRIES);
      assert (reference.write_pointer == entry_at(reference.read_pointer, reference.count));
      assert (held_in_reference == held_reference);
      assert (reference.stream_out_valid == (reset_last && open_last && reference.out_valid));
      assert (reference.count >= HELD_BITS'(pushed_last[0]));
      assert (reference.count + HELD_BITS'(reference.next_valid)
        >= HELD_BITS'(pushed_last[0]) + HELD_BITS'(pushed_last[1]));
      if (!reference.next_valid) begin
        assert (reference.count <= HELD_BITS'(pushed_last[0]));
      end
      if (!reference.out_valid && reference.next_valid) begin
        assert (reference.count <= HELD_BITS'(pushed_last[0]) && pushed_last[1]);
      end

      // RTL state
      assert (rtl.count <= ENTRIES && rtl.read_pointer < ENTRIES);
      assert (rtl.write_pointer == entry_at(rtl.read_pointer, rtl.count));
      assert (held_in_rtl == held_rtl);
      assert (rtl.show_select inside {3'b001, 3'b010, 3'b100});
      assert (full_from_shown inside {3'b000, 3'b001, 3'b011, 3'b111});
      assert (rtl.fill_select == fill_expected);
      assert (rtl.stream_out_valid == (reset_last && open_last && full_from_shown[0]));
      assert (rtl.count >= HELD_BITS'(pushed_last[0]));
      if (words_full == 2'd0) begin
        assert (rtl.count <= HELD_BITS'(pushed_last[0]));
      end
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_group
    always_comb begin
      if (started) begin
        assert (rtl.g_group[group].select == rtl.show_select);
      end
    end
  end

endmodule
