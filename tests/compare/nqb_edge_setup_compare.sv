// Edge setup beside the reference setup, every output compared in every cycle.
module nqb_edge_setup_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;

  // INPUTS
  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic [5:0]            frame_mtw = 6'd32;
  logic [4:0]            frame_mth = 5'd16;
  logic                  in_valid = 1'b0;
  logic [PRIM_EOF_BIT:0] in_data = '0;
  logic                  advance = 1'b0;

  // OUTPUTS
  logic               ref_discard;
  logic               ref_valid;
  walk_prim_t         ref_prim;
  walk_window_t [2:0] ref_window;
  logic               new_discard;
  logic               new_valid;
  walk_prim_t         new_prim;
  walk_window_t [2:0] new_window;

  // Scan shift is not a function of the RTL, so the test enable stays low.
  old_nqb_edge_setup u_ref (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .frame_mtw    (frame_mtw),
    .frame_mth    (frame_mth),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .advance      (advance),
    .prim_discard (ref_discard),
    .out_valid    (ref_valid),
    .out_prim     (ref_prim),
    .out_window   (ref_window)
  );

  nqb_edge_setup u_new (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .frame_mtw    (frame_mtw),
    .frame_mth    (frame_mth),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .advance      (advance),
    .prim_discard (new_discard),
    .out_valid    (new_valid),
    .out_prim     (new_prim),
    .out_window   (new_window)
  );

  // COUNTERS
  longint unsigned taken;
  longint unsigned kept;
  longint unsigned discarded;
  longint unsigned tokens;
  longint unsigned resets;
  longint unsigned case_count[CASES];
  longint unsigned empty_screen;
  longint unsigned shift_count[12];

  // Directed cases taken, and primitives taken on an empty screen.
  task automatic count_cases(input logic [PRIM_EOF_BIT:0] data);
    logic [CASES-1:0] cases;
    cases = primitive_cases(data);
    for (int k = 0; k < CASES; k++) begin
      case_count[k] += cases[k];
    end
    empty_screen += !data[PRIM_EOF_BIT] && (frame_mtw == 0 || frame_mth == 0);
  endtask

  task automatic check(input longint unsigned cycle);
    string name;
    name = "";
    if (ref_discard !== new_discard) name = "prim_discard";
    if (ref_valid !== new_valid) name = "out_valid";
    if (ref_prim !== new_prim) name = "out_prim";
    if (ref_window !== new_window) name = "out_window";
    if (name != "") begin
      $display("MISMATCH nqb_edge_setup cycle %0d output %s", cycle, name);
      $display("  reference %h %h", ref_prim, ref_window);
      $display("  new       %h %h", new_prim, new_window);
      $fatal(1, "compare: nqb_edge_setup differs after %0d cycles", cycle);
    end
  endtask

  pattern_t advance_pattern;
  pattern_t valid_pattern;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("directed=%d", directed_percent));
    seed_random(seed);
    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      // inputs for this cycle
      if (rst) begin
        rst = chance(40);
      end else if (below(20000) == 0) begin
        rst = 1'b1;
        resets++;
      end
      if (below(5000) == 0) begin
        random_screen(frame_mtw, frame_mth);
      end
      advance  = pattern_level(advance_pattern);
      in_valid = pattern_level(valid_pattern);
      in_data  = random_primitive(2);
      #1;
      check(cycle);
      if (!rst && advance && in_valid) begin
        taken++;
        tokens += in_data[PRIM_EOF_BIT];
        count_cases(in_data);
      end
      if (!rst && advance && u_ref.s4_valid && !u_ref.s4_eof && u_ref.keep) begin
        kept++;
        for (int e = 0; e < 3; e++) begin
          shift_count[11 - u_ref.s4_left_shift[e]]++;
        end
      end
      discarded += ref_discard;
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end
    $display("compare: nqb_edge_setup %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d taken, %0d kept, %0d discarded, %0d tokens, %0d resets", taken, kept, discarded, tokens, resets);
    $write("compare: edges kept by shift 0..11:");
    for (int s = 0; s < 12; s++) begin
      $write(" %0d", shift_count[s]);
    end
    $display("");
    $display("compare: directed cases taken: %0d at 2**21, %0d at -2**21-1, %0d with |D| 1..255, %0d with A = -2048 * 2**s, %0d on an empty screen",
             case_count[CASE_ABOVE_RANGE], case_count[CASE_BELOW_RANGE], case_count[CASE_SMALL_AREA],
             case_count[CASE_A_LIMIT], empty_screen);
    $finish;
  end

endmodule
