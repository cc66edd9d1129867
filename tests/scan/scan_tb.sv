// Shift a pattern through every scan chain of the netlist, as the tester drives it
`timescale 1ns/1ps

module rbm_scan_tb;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int EXTRA_BITS = 512;
  localparam int STRETCH_CYCLES = 64;
  localparam int VIOLATION_CYCLE = 100;

  // Tester timing in ns from the rising edges, which both clocks share
  localparam realtime PERIOD = 10.0;
  localparam realtime CHANGE_AFTER = 1.0;
  localparam realtime CHANGE_BEFORE = 7.0;
  localparam realtime STROBE_AFTER = 7.5;
  localparam realtime STROBE_BEFORE = 0.5;

  // Where this tester drives and strobes
  localparam realtime FUNCTIONAL_AT = 1.5;
  localparam realtime SCAN_AT = 2.0;
  localparam realtime STROBE_AT = 8.0;
  localparam realtime NEAR_EDGE = 0.001;

  // Where a violation run moves one change or strobe, 0.5 ns inside the limit
  localparam realtime CHANGE_EARLY = CHANGE_AFTER - 0.5;
  localparam realtime CHANGE_LATE = PERIOD - CHANGE_BEFORE + 0.5;
  localparam realtime STROBE_EARLY = STROBE_AFTER - 0.5;
  localparam realtime STROBE_LATE = PERIOD - STROBE_BEFORE + 0.3;

  // test_mode, core_rst_n, fabric_rst_n and plane_down
  localparam logic [6:0] HELD = 7'b111_0000;

  localparam realtime NEVER = -1.0e9;

  // Every top-level port, with inputs at 0, and a twin of the design whose
  // scan inputs stay still while scan_en is low
  `include "scan_ports.svh"
  `include "twin_ports.svh"

  rbm dut (.*);
  rbm twin (.*, `TWIN_PORTS);

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  int errors [CHAINS];
  int first_error [CHAINS];
  bit pattern [CHAINS][$];
  logic observed;
  bit expected;
  int result;

  string violation;
  string assertions [$] = '{"scan_en_after", "scan_en_before", "core_inputs_after", "core_inputs_before",
                            "ahb_inputs_after", "ahb_inputs_before", "scan_in_after", "scan_in_before",
                            "held_inputs", "strobe_after", "strobe_before", "twin_outputs"};
  string violations [$] = '{"scan_en_after", "scan_en_before", "core_inputs_after", "core_inputs_before",
                            "ahb_inputs_after", "ahb_inputs_before", "scan_in_after", "scan_in_before",
                            "held_inputs", "strobe_after", "strobe_before", "stretch_scan_enable",
                            "sram_unknown"};
  int checks [string];
  int protocol_errors;
  int unloaded;
  int unknown;
  int captured;

  function automatic bit next_bit(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  function automatic void protocol(string name, bit held, string text);
    checks[name]++;
    assert (held) else begin
      protocol_errors++;
      $display("scan: fault %s at %0.3f ns: %s", name, $realtime, text);
      $error("protocol %s: %s", name, text);
    end
  endfunction

  function automatic int total_checks();
    int total = 0;
    foreach (checks[name]) begin
      total += checks[name];
    end
    return total;
  endfunction

  // A violation run moves one change or strobe of its cycle to the given time
  function automatic realtime offset(string name, bit here, realtime normal, realtime early, realtime late);
    if (here && violation == {name, "_after"}) begin
      return early;
    end
    if (here && violation == {name, "_before"}) begin
      return late;
    end
    return normal;
  endfunction

  // Clocks in phase, the first rising edge one period in
  initial begin
    #(PERIOD);
    forever begin
      core_clk = 1;
      fabric_clk = 1;
      #(PERIOD / 2);
      core_clk = 0;
      fabric_clk = 0;
      #(PERIOD / 2);
    end
  end

  // Protocol checks

  realtime core_rise = NEVER;
  realtime fabric_rise = NEVER;
  bit core_shift;
  bit fabric_shift;
  realtime scan_en_change = NEVER;
  realtime core_change = NEVER;
  realtime ahb_change = NEVER;
  realtime strobe_time = NEVER;
  realtime scan_in_change [CHAINS] = '{default: NEVER};
  logic [CHAINS-1:0] scan_in_seen;

  function automatic string since(realtime event_time, string what);
    return $sformatf("%0.3f ns after %s", $realtime - event_time, what);
  endfunction

  always @(posedge core_clk) begin
    protocol("scan_en_before", $realtime - scan_en_change >= CHANGE_BEFORE,
             $sformatf("core_clk rose %s", since(scan_en_change, "scan_en changed")));
    protocol("core_inputs_before", $realtime - core_change >= CHANGE_BEFORE,
             $sformatf("core_clk rose %s", since(core_change, "a core input changed")));
    if (scan_en) begin
      for (int chain = 0; chain < FABRIC_CHAIN; chain++) begin
        protocol("scan_in_before", $realtime - scan_in_change[chain] >= CHANGE_BEFORE,
                 $sformatf("core_clk rose %s", since(scan_in_change[chain], $sformatf("scan_in[%0d] changed", chain))));
      end
    end
    protocol("strobe_before", $realtime - strobe_time >= STROBE_BEFORE,
             $sformatf("core_clk rose %s", since(strobe_time, "the strobe")));
    protocol("held_inputs", {test_mode, core_rst_n, fabric_rst_n, plane_down} === HELD,
             $sformatf("test_mode, resets and plane_down at %b", {test_mode, core_rst_n, fabric_rst_n, plane_down}));
    core_rise = $realtime;
    core_shift = scan_en;
  end

  always @(posedge fabric_clk) begin
    protocol("scan_en_before", $realtime - scan_en_change >= CHANGE_BEFORE,
             $sformatf("fabric_clk rose %s", since(scan_en_change, "scan_en changed")));
    protocol("ahb_inputs_before", $realtime - ahb_change >= CHANGE_BEFORE,
             $sformatf("fabric_clk rose %s", since(ahb_change, "an AHB input changed")));
    if (scan_en) begin
      protocol("scan_in_before", $realtime - scan_in_change[FABRIC_CHAIN] >= CHANGE_BEFORE,
               $sformatf("fabric_clk rose %s", since(scan_in_change[FABRIC_CHAIN], "scan_in[7] changed")));
    end
    protocol("strobe_before", $realtime - strobe_time >= STROBE_BEFORE,
             $sformatf("fabric_clk rose %s", since(strobe_time, "the strobe")));
    fabric_rise = $realtime;
    fabric_shift = scan_en;
  end

  always @(scan_en) begin
    protocol("scan_en_after", $realtime - core_rise >= CHANGE_AFTER && $realtime - fabric_rise >= CHANGE_AFTER,
             $sformatf("scan_en changed to %b %s", scan_en, since(core_rise > fabric_rise ? core_rise : fabric_rise, "a rising edge")));
    scan_en_change = $realtime;
  end

  always @(enq_valid, enq_desc, enq_flow, enq_plane, retx_req_valid, retx_req_flow, retx_req_plane, retx_ready,
           ack_valid, ack_flow, ack_psn, free_ready) begin
    protocol("core_inputs_after", $realtime - core_rise >= CHANGE_AFTER,
             $sformatf("a core input changed %s", since(core_rise, "core_clk rose")));
    core_change = $realtime;
  end

  always @(ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready) begin
    protocol("ahb_inputs_after", $realtime - fabric_rise >= CHANGE_AFTER,
             $sformatf("an AHB input changed %s", since(fabric_rise, "fabric_clk rose")));
    ahb_change = $realtime;
  end

  // While scan_en is low at the edge, a scan input may change at any time
  always @(scan_in) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_in[chain] !== scan_in_seen[chain]) begin
        if (chain == FABRIC_CHAIN ? fabric_shift : core_shift) begin
          protocol("scan_in_after", $realtime - (chain == FABRIC_CHAIN ? fabric_rise : core_rise) >= CHANGE_AFTER,
                   $sformatf("scan_in[%0d] changed %s", chain,
                             since(chain == FABRIC_CHAIN ? fabric_rise : core_rise, "its clock rose")));
        end
        scan_in_change[chain] = $realtime;
      end
    end
    scan_in_seen = scan_in;
  end

  always @(test_mode, core_rst_n, fabric_rst_n, plane_down) begin
    if (core_rise != NEVER || fabric_rise != NEVER) begin
      protocol("held_inputs", 0, $sformatf("test_mode, resets and plane_down changed to %b",
                                           {test_mode, core_rst_n, fabric_rst_n, plane_down}));
    end
  end

  task automatic strobe();
    string difference = twin_difference();
    strobe_time = $realtime;
    protocol("strobe_after", $realtime - core_rise >= STROBE_AFTER && $realtime - fabric_rise >= STROBE_AFTER,
             $sformatf("outputs strobed %s", since(core_rise > fabric_rise ? core_rise : fabric_rise, "a rising edge")));
    protocol("twin_outputs", difference == "", $sformatf("outputs differ from the twin's:%s", difference));
  endtask

  // Tester

  task automatic drive_core_inputs();
    {enq_valid, enq_desc, enq_flow, enq_plane, retx_req_valid, retx_req_flow, retx_req_plane, retx_ready,
     ack_valid, ack_flow, ack_psn, free_ready} = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic drive_ahb_inputs();
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready} = {$urandom, $urandom};
  endtask

  initial begin
    int unsigned seed [CHAINS];
    int longest;
    int stretch_start;
    int unload_start;

    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), result)) begin
        $display("scan: FAIL, no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = result[0];
      seed[chain] = 32'h9e37_79b9 * (chain + 1);
      errors[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + EXTRA_BITS;
    if (!$value$plusargs("violate=%s", violation)) begin
      violation = "";
    end
    if (violation != "" && !(violation inside {violations})) begin
      $display("scan: FAIL, no violation named %s", violation);
      $fatal(1);
    end
    void'($urandom(32'h5ca1_ab1e));

    // Cycles from edge 0: the load with scan_en high, the stretch with it low,
    // then the unload
    stretch_start = cycles;
    unload_start = stretch_start + STRETCH_CYCLES;

    // Shift mode throughout, resets released, bit 0 ahead of edge 0
    test_mode = 1;
    core_rst_n = 1;
    fabric_rst_n = 1;
    scan_en = 1;
    foreach (length[chain]) begin
      pattern[chain].push_back(next_bit(seed[chain]));
      scan_in[chain] = pattern[chain][0];
    end
    twin_scan_in = scan_in;

    // Bit k enters at the k-th rising edge and leaves a chain of length n
    // after edge k + n - 1, so it is strobed late in the cycle after that edge.
    // After the stretch, the twin's unload is the reference.
    for (int cycle = 0; cycle < unload_start + longest; cycle++) begin
      automatic bit here = cycle == VIOLATION_CYCLE;
      automatic bit shift_next = cycle + 1 < stretch_start || cycle + 1 >= unload_start;
      automatic realtime rise;
      @(posedge core_clk);
      rise = $realtime;
      fork
        #(offset("core_inputs", here, FUNCTIONAL_AT, CHANGE_EARLY, CHANGE_LATE)) drive_core_inputs();
        #(offset("ahb_inputs", here, FUNCTIONAL_AT, CHANGE_EARLY, CHANGE_LATE)) drive_ahb_inputs();
        #(offset("scan_in", here, SCAN_AT, CHANGE_EARLY, CHANGE_LATE)) begin
          if (shift_next) begin
            foreach (length[chain]) begin
              pattern[chain].push_back(next_bit(seed[chain]));
              twin_scan_in[chain] = pattern[chain][$];
            end
            scan_in = twin_scan_in;
          end
        end
        #(offset("scan_en", cycle == stretch_start - 1 || cycle == unload_start - 1, SCAN_AT, CHANGE_EARLY, CHANGE_LATE)) begin
          scan_en = shift_next;
        end

        // A pulse on a held input, or a scan enable that misses one flop of
        // chain 0 in the stretch
        #(SCAN_AT) begin
          if (here && violation == "held_inputs") begin
            plane_down[0] = 1;
            #0.5 plane_down[0] = 0;
          end
          if (violation == "stretch_scan_enable" && cycle == stretch_start - 1) begin
            force `FIRST_SCAN_ENABLE = 1;
          end
          if (violation == "stretch_scan_enable" && cycle == unload_start - 1) begin
            release `FIRST_SCAN_ENABLE;
          end
        end
        #(offset("strobe", here, STROBE_AT, STROBE_EARLY, STROBE_LATE)) begin
          strobe();
          foreach (length[chain]) begin
            if (cycle < stretch_start && cycle >= length[chain] - 1) begin
              observed = scan_out[chain];
              expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
              if (observed !== expected) begin
                if (errors[chain] == 0) begin
                  first_error[chain] = cycle - length[chain] + 1;
                end
                errors[chain]++;
              end
            end
            if (cycle >= unload_start - 1 && cycle < unload_start - 1 + length[chain]) begin
              unloaded++;
              unknown += $isunknown(scan_out[chain]);
              captured += scan_out[chain] !== (pattern[chain][cycle - unload_start + 1 + stretch_start - length[chain]] ^ invert[chain]);
            end
          end
        end
      join

      // Scan inputs close to the next edge, on the design alone: unknown
      // before it, the twin's complement at it, random after it
      if (!shift_next) begin
        fork
          #(rise + PERIOD - NEAR_EDGE - $realtime) scan_in = 'x;
          #(rise + PERIOD - $realtime) scan_in = ~twin_scan_in;
          #(rise + PERIOD + NEAR_EDGE - $realtime) scan_in = $urandom;
        join_none
      end
    end

    result = 0;
    foreach (length[chain]) begin
      if (errors[chain]) begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, first at bit %0d",
                 chain, errors[chain], cycles - length[chain] + 1, first_error[chain]);
        result++;
      end else begin
        $display("scan: chain %0d PASS, %0d bits through %0d flops", chain, cycles - length[chain] + 1, length[chain]);
      end
    end

    // An assertion that never ran proves nothing
    foreach (assertions[index]) begin
      if (!checks.exists(assertions[index])) begin
        protocol_errors++;
        $display("scan: fault %s: never checked", assertions[index]);
        $error("protocol %s: never checked", assertions[index]);
      end
    end
    // An unknown unloaded bit matches the twin's unknown, so it hides a difference
    if (unknown) begin
      protocol_errors++;
      $display("scan: fault twin_outputs: %0d unloaded bits unknown", unknown);
      $error("protocol twin_outputs: %0d unloaded bits unknown", unknown);
    end
    foreach (checks[name]) begin
      $display("scan: assertion %s, %0d checks", name, checks[name]);
    end
    $display("scan: protocol %s, %0d assertions armed, %0d checks, %0d failed; after %0d cycles with scan_en low, %0d flops unloaded against the twin (%0d changed, %0d unknown)",
             protocol_errors ? "FAIL" : "PASS", assertions.size(), total_checks(), protocol_errors,
             STRETCH_CYCLES, unloaded, captured, unknown);
    if (result || protocol_errors) begin
      $display("scan: FAIL, %0d chains, %0d protocol faults", result, protocol_errors);
      $fatal(1);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
