module scan_top_tb;

  `include "chains.svh"

  localparam realtime period = 6.666ns;
  localparam int tiles = 4;
  localparam int tile_chains = 4;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    return longest;
  endfunction

  localparam int longest = longest_chain();

  logic        clk = 1'b0;
  logic        rst_n;
  logic        hclk;
  logic        ahb_hresetn;
  logic [63:0] beam_data;
  logic        beam_valid;
  logic        beam_ready;
  logic        beam_first;
  logic        beam_last;
  logic [15:0] motor_angle;
  logic        motor_dir;
  logic        motor_valid;
  logic [23:0] vs_rd_addr;
  logic        vs_rd_valid;
  logic        vs_rd_ready;
  logic [63:0] vs_rd_data;
  logic        vs_rd_data_valid;
  logic        vs_rd_data_ready;
  logic [23:0] vs_wr_addr;
  logic [63:0] vs_wr_data;
  logic [7:0]  vs_wr_mask;
  logic        vs_wr_valid;
  logic        vs_wr_ready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  vsc_top dut (.*);

  // the tester runs both clocks in step, so the bus side shifts with the rest
  always #(period / 2) clk = ~clk;
  assign hclk = clk;

  // expected chain contents, position 0 next to the scan input
  bit value [chain_count][longest];
  bit known [chain_count][longest];
  bit shifted [chain_count][longest];
  bit shifted_known [chain_count][longest];

  int cycle = 0;
  int errors = 0;
  int compared = 0;
  int captured_compared = 0;
  int captured_changed = 0;
  int after_capture = longest;

  function automatic void mismatch(string what);
    errors++;
    if (errors <= 10) begin
      $display("SCAN MISMATCH %s in cycle %0d", what, cycle);
    end
  endfunction

  // outputs are read a quarter period after the falling edge, so they show the state left by
  // the last rising edge with the lockup latches open
  task automatic check_outputs();
    for (int chain = 0; chain < chain_count; chain++) begin
      int last = chain_length[chain] - 1;
      if (known[chain][last]) begin
        compared++;
        if (after_capture < chain_length[chain]) begin
          captured_compared++;
        end
        if (scan_out[chain] !== value[chain][last]) begin
          mismatch($sformatf("scan_out[%0d] is %b, expected %b", chain, scan_out[chain], value[chain][last]));
        end
      end
      if (after_capture < chain_length[chain] && shifted_known[chain][last]
          && scan_out[chain] !== shifted[chain][last]) begin
        captured_changed++;
      end
    end
  endtask

  task automatic shift_model(logic [7:0] bits);
    for (int chain = 0; chain < chain_count; chain++) begin
      for (int position = chain_length[chain] - 1; position > 0; position--) begin
        value[chain][position] = value[chain][position - 1];
        known[chain][position] = known[chain][position - 1];
        shifted[chain][position] = shifted[chain][position - 1];
        shifted_known[chain][position] = shifted_known[chain][position - 1];
      end
      value[chain][0] = bits[chain];
      known[chain][0] = 1'b1;
      shifted[chain][0] = bits[chain];
      shifted_known[chain][0] = 1'b1;
    end
  endtask

  task automatic shift_cycle();
    logic [7:0] bits = 8'($urandom);
    @(negedge clk);
    scan_en = 1'b1;
    scan_in = bits;
    #(period / 4);
    check_outputs();
    @(posedge clk);
    shift_model(bits);
    after_capture++;
    cycle++;
  endtask

  // functional inputs that reach a flop directly are set against what a shift would leave
  // there, so each of those flops shows whether the capture took place
  task automatic capture_cycle();
    logic [7:0] bits = 8'($urandom);
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = bits;
    beam_data = {$urandom, $urandom};
    motor_angle = 16'($urandom);
    vs_rd_data = {$urandom, $urandom};
    ahb_hwdata = $urandom;
    ahb_haddr = 16'($urandom);
    #(period / 4);
    check_outputs();
    shift_model(bits);
    for (int index = 0; index < known_count; index++) begin
      drive_known(index, !shifted[known_chain[index]][known_position[index]]);
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        known[chain][position] = 1'b0;
      end
    end
    for (int index = 0; index < known_count; index++) begin
      value[known_chain[index]][known_position[index]] = known_value(index);
      known[known_chain[index]][known_position[index]] = 1'b1;
    end
    @(posedge clk);
    after_capture = 0;
    cycle++;
  endtask

  initial begin
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    beam_data = '0;
    beam_valid = 1'b0;
    beam_first = 1'b0;
    beam_last = 1'b0;
    motor_angle = '0;
    motor_dir = 1'b0;
    motor_valid = 1'b0;
    vs_rd_ready = 1'b0;
    vs_rd_data = '0;
    vs_rd_data_valid = 1'b0;
    vs_wr_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // every scan flop on a chain of one clock that ends at its own output; the chains
    // through the tiles pass one lockup latch in each tile, the top's own end in one
    if (unchained_flops != 0) begin
      mismatch($sformatf("%0d of %0d scan flops on no chain", unchained_flops, scan_flop_count));
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      if (chain_end[chain] != chain || chain_lockups[chain] != (chain < tile_chains ? tiles : 1)
          || chain_inversions[chain] != 0) begin
        mismatch($sformatf("chain %0d ends at scan_out[%0d] through %0d lockups and %0d inversions",
                           chain, chain_end[chain], chain_lockups[chain], chain_inversions[chain]));
      end
      if (chain_clocks[chain] != 1) begin
        mismatch($sformatf("chain %0d has flops on %0d clocks", chain, chain_clocks[chain]));
      end
    end

    // fill every chain, then shift the pattern out while the next one goes in
    repeat (2 * longest) shift_cycle();
    capture_cycle();
    repeat (2 * longest) shift_cycle();

    // outside scan mode the pins stay low, whatever the chains hold
    @(negedge clk);
    scan_mode = 1'b0;
    #(period / 4);
    if (scan_out !== '0) begin
      mismatch($sformatf("scan_out is %b outside scan mode", scan_out));
    end

    for (int chain = 0; chain < chain_count; chain++) begin
      $display("SCAN chain %0d: %0d flops and %0d lockup latches", chain, chain_length[chain], chain_lockups[chain]);
    end
    $display("SCAN bits compared %0d, captured bits compared %0d, bits changed by the capture %0d of %0d",
             compared, captured_compared, captured_changed, scan_flop_count);
    if (captured_compared != known_count) begin
      mismatch($sformatf("%0d captured bits compared, %0d expected", captured_compared, known_count));
    end
    if (captured_changed == 0) begin
      mismatch("no flop differs from a pure shift after the capture");
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL, %0d mismatches", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
