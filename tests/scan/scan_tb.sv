module scan_tb;

  `include "chains.svh"

  localparam realtime period = 6.666ns;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    return longest;
  endfunction

  localparam int longest = longest_chain();

  logic        clk = 1'b0;
  logic        west_bw_valid;
  logic [3:0]  west_bw_mask;
  logic [1:0]  west_bw_slot;
  logic [5:0]  west_bw_beam;
  logic [4:0]  west_bw_word;
  logic [63:0] west_bw_data;
  logic        west_sd_valid;
  logic        west_sd_cmd;
  logic [1:0]  west_sd_tile;
  logic [45:0] west_sd_payload;
  logic        east_vr_valid;
  logic [7:0]  east_vr_mask;
  logic [63:0] east_vr_data;
  logic [1:0]  west_ctl_index;
  logic        west_ctl_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic        scan_rst_n;
  logic [3:0]  scan_in;
  logic [3:0]  east_scan_out;
  logic [3:0]  west_scan_ret;
  logic        east_scan_en;
  logic        east_scan_mode;
  logic        east_scan_rst_n;

  vsc_tile dut (
    .clk             (clk),
    .west_bw_valid   (west_bw_valid),
    .west_bw_mask    (west_bw_mask),
    .west_bw_slot    (west_bw_slot),
    .west_bw_beam    (west_bw_beam),
    .west_bw_word    (west_bw_word),
    .west_bw_data    (west_bw_data),
    .east_bw_valid   (),
    .east_bw_mask    (),
    .east_bw_slot    (),
    .east_bw_beam    (),
    .east_bw_word    (),
    .east_bw_data    (),
    .west_sd_valid   (west_sd_valid),
    .west_sd_cmd     (west_sd_cmd),
    .west_sd_tile    (west_sd_tile),
    .west_sd_payload (west_sd_payload),
    .east_sd_valid   (),
    .east_sd_cmd     (),
    .east_sd_tile    (),
    .east_sd_payload (),
    .east_vr_valid   (east_vr_valid),
    .east_vr_mask    (east_vr_mask),
    .east_vr_data    (east_vr_data),
    .west_vr_valid   (),
    .west_vr_mask    (),
    .west_vr_data    (),
    .west_ctl_index  (west_ctl_index),
    .east_ctl_index  (),
    .west_ctl_rst_n  (west_ctl_rst_n),
    .east_ctl_rst_n  (),
    .west_scan_en    (scan_en),
    .east_scan_en    (east_scan_en),
    .west_scan_mode  (scan_mode),
    .east_scan_mode  (east_scan_mode),
    .west_scan_rst_n (scan_rst_n),
    .east_scan_rst_n (east_scan_rst_n),
    .west_scan_in    (scan_in),
    .east_scan_out   (east_scan_out),
    .east_scan_ret   (east_scan_out),
    .west_scan_ret   (west_scan_ret)
  );

  always #(period / 2) clk = ~clk;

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
        if (east_scan_out[chain] !== value[chain][last]) begin
          mismatch($sformatf("east_scan_out[%0d] is %b, expected %b", chain, east_scan_out[chain], value[chain][last]));
        end
      end
      if (after_capture < chain_length[chain] && shifted_known[chain][last]
          && east_scan_out[chain] !== shifted[chain][last]) begin
        captured_changed++;
      end
      if (west_scan_ret[chain] !== east_scan_out[chain]) begin
        mismatch($sformatf("west_scan_ret[%0d] is %b, east_scan_out %b", chain, west_scan_ret[chain], east_scan_out[chain]));
      end
    end
    if (east_scan_en !== scan_en || east_scan_mode !== scan_mode || east_scan_rst_n !== scan_rst_n) begin
      mismatch("scan feedthrough");
    end
  endtask

  task automatic shift_model(logic [3:0] bits);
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
    logic [3:0] bits = 4'($urandom);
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
    logic [3:0] bits = 4'($urandom);
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = bits;
    west_bw_data = {$urandom, $urandom};
    west_sd_payload = {$urandom, $urandom};
    east_vr_data = {$urandom, $urandom};
    east_vr_mask = 8'($urandom);
    east_vr_valid = 1'b0;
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
    west_bw_valid = 1'b0;
    west_bw_mask = '0;
    west_bw_slot = '0;
    west_bw_beam = '0;
    west_bw_word = '0;
    west_bw_data = '0;
    west_sd_valid = 1'b0;
    west_sd_cmd = 1'b0;
    west_sd_tile = '0;
    west_sd_payload = '0;
    east_vr_valid = 1'b0;
    east_vr_mask = '0;
    east_vr_data = '0;
    west_ctl_index = '0;
    west_ctl_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // every scan flop must lie on a chain that ends at its own output
    if (unchained_flops != 0) begin
      mismatch($sformatf("%0d of %0d scan flops on no chain", unchained_flops, scan_flop_count));
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      if (chain_end[chain] != chain || chain_lockups[chain] != 1 || chain_inversions[chain] != 0) begin
        mismatch($sformatf("chain %0d ends at east_scan_out[%0d] through %0d lockups and %0d inversions",
                           chain, chain_end[chain], chain_lockups[chain], chain_inversions[chain]));
      end
    end

    // fill every chain, then shift the pattern out while the next one goes in
    repeat (2 * longest) shift_cycle();
    capture_cycle();
    repeat (2 * longest) shift_cycle();

    for (int chain = 0; chain < chain_count; chain++) begin
      $display("SCAN chain %0d: %0d flops and %0d lockup latch", chain, chain_length[chain], chain_lockups[chain]);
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
