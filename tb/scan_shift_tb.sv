// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DOMAINS = 2;
  localparam int CORE = 0;
  localparam int HOST = 1;
  localparam int UNKNOWN = -1;
  localparam string DOMAIN_NAME [DOMAINS] = '{"core_clk", "hclk"};
  localparam realtime HALF_PERIOD [DOMAINS] = '{0.5ns, 1.25ns};

  logic                core_clk = 1'b0;
  logic                hclk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Hold every functional input idle and the resets released
  schedar_hje dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata ('0),
    .s_axis_tkeep ('0),
    .s_axis_tlast (1'b0),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tdata (),
    .m_axis_tkeep (),
    .m_axis_tlast (),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hreadyout    (),
    .hresp        (),
    .hrdata       (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string report_clock [CHAINS];
  int    report_length [CHAINS];
  int    chain_domain [CHAINS];
  int    chain_length [CHAINS];
  logic  chain_inverts [CHAINS];
  string chain_walk [CHAINS];
  string chain_random [CHAINS];
  string chain_fault [CHAINS];
  bit    stimulus [CHAINS][$];
  logic  response [CHAINS][$];
  int    window;
  int    scan_flops;
  int    failures;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic void add_zeros(int chain, int count);
    repeat (count) stimulus[chain].push_back(1'b0);
  endfunction

  // Give each chain its own sequence, so that crossed chains of equal length differ
  function automatic void add_random(int chain, int count);
    logic [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    repeat (count) begin
      state = next_random(state);
      stimulus[chain].push_back(state[7]);
    end
  endfunction

  // Shift one domain: sample and drive in the middle of the low phase, then clock
  task automatic shift(int domain, int cycles, bit [CHAINS-1:0] chains);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD[domain] / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chains[chain]) begin
          response[chain].push_back(scan_out[chain]);
          scan_in[chain] = stimulus[chain][cycle];
        end
      end
      #(HALF_PERIOD[domain] / 2);
      if (domain == CORE) core_clk = 1'b1; else hclk = 1'b1;
      #(HALF_PERIOD[domain]);
      if (domain == CORE) core_clk = 1'b0; else hclk = 1'b0;
    end
  endtask

  // Read each chain's clock and length from the layout's scan report
  task automatic read_report(string path);
    int    file;
    int    chain;
    int    length;
    string clock_name;
    string last_flop;
    string header;
    int    longest = 0;

    foreach (report_length[index]) report_length[index] = UNKNOWN;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan: cannot read the scan report %s", path);
      $finish;
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %s %d %s", chain, clock_name, length, last_flop) == 4) begin
      if (chain >= 0 && chain < CHAINS) begin
        report_clock[chain] = clock_name;
        report_length[chain] = length;
        if (length > longest) longest = length;
      end
    end
    $fclose(file);
    foreach (report_length[index]) begin
      if (report_length[index] == UNKNOWN) begin
        $error("scan: the scan report %s has no line for chain %0d", path, index);
        $finish;
      end
    end
    window = 2 * longest + 64;
    $display("scan: report %s gives %0d chains, the longest %0d stages; shifts span %0d cycles", path, CHAINS,
             longest, window);
  endtask

  // Find the walking one behind a flush of zeros, in the last phase's responses
  function automatic void find_walk(int chain, int domain);
    logic flushed;
    int   seen = 0;
    int   first = 0;

    flushed = response[chain][window];
    if ($isunknown(flushed)) return;
    for (int cycle = window + 1; cycle <= 2 * window; cycle++) begin
      if (response[chain][cycle] !== flushed) begin
        if (seen == 0) first = cycle;
        seen++;
      end
    end
    if (seen == 0) return;
    if (chain_domain[chain] != UNKNOWN) begin
      chain_fault[chain] = "moves a walking one on each clock alone";
      return;
    end
    chain_domain[chain] = domain;
    chain_length[chain] = first - window;
    chain_inverts[chain] = flushed;
    if (seen == 1 && response[chain][first] === ~flushed)
      chain_walk[chain] = "ok";
    else
      chain_walk[chain] = $sformatf("%0d wrong", seen);
  endfunction

  // Shift zeros and then a walking one through every chain with one clock stopped
  task automatic walk_alone(int domain);
    $display("scan: shifting zeros and a walking one on %s alone (%s stopped), %0d cycles", DOMAIN_NAME[domain],
             DOMAIN_NAME[1 - domain], 2 * window + 1);
    foreach (stimulus[chain]) begin
      stimulus[chain].delete();
      response[chain].delete();
      add_zeros(chain, window);
      stimulus[chain].push_back(1'b1);
      add_zeros(chain, window);
    end
    shift(domain, 2 * window + 1, '1);
    foreach (stimulus[chain]) find_walk(chain, domain);
  endtask

  // Shift a walking one and a random pattern through every chain on its own clock, with both clocks running
  task automatic shift_both();
    int         longest [DOMAINS] = '{0, 0};
    int         cycles [DOMAINS];
    realtime    span;
    bit [CHAINS-1:0] chains [DOMAINS] = '{'0, '0};

    foreach (chain_domain[chain]) begin
      if (chain_domain[chain] != UNKNOWN && chain_length[chain] > longest[chain_domain[chain]])
        longest[chain_domain[chain]] = chain_length[chain];
    end
    foreach (cycles[domain]) cycles[domain] = 1 + 3 * longest[domain] + 80;

    // Give a chain of no known clock a whole window of each clock
    foreach (chain_domain[chain]) begin
      if (chain_domain[chain] == UNKNOWN)
        foreach (cycles[domain]) cycles[domain] = cycles[domain] > window ? cycles[domain] : window;
    end

    // Keep both clocks running over the same span
    span = cycles[CORE] * 2 * HALF_PERIOD[CORE];
    if (cycles[HOST] * 2 * HALF_PERIOD[HOST] > span) span = cycles[HOST] * 2 * HALF_PERIOD[HOST];
    foreach (cycles[domain]) cycles[domain] = $ceil(span / (2 * HALF_PERIOD[domain]));

    // Drive a chain of no known clock on core_clk, only to see whether it moves at all
    foreach (stimulus[chain]) begin
      int domain = chain_domain[chain] == UNKNOWN ? CORE : chain_domain[chain];
      stimulus[chain].delete();
      response[chain].delete();
      chains[domain][chain] = 1'b1;
      if (chain_domain[chain] == UNKNOWN) begin
        add_random(chain, cycles[domain]);
      end else begin
        stimulus[chain].push_back(1'b1);
        add_zeros(chain, longest[domain] + 8);
        add_random(chain, longest[domain] + 64);
        add_zeros(chain, cycles[domain] - stimulus[chain].size());
      end
    end

    $display("scan: shifting a walking one and a random pattern on both clocks, %0d cycles of core_clk and %0d of hclk",
             cycles[CORE], cycles[HOST]);
    fork
      shift(CORE, cycles[CORE], chains[CORE]);
      shift(HOST, cycles[HOST], chains[HOST]);
    join
  endtask

  // Compare each chain's output with its input, delayed by its length and inverted as found
  function automatic void check_chain(int chain);
    int   wrong = 0;
    int   first = 0;
    int   toggles = 0;
    logic expected;

    if (chain_domain[chain] == UNKNOWN) begin
      for (int cycle = 1; cycle < response[chain].size(); cycle++) begin
        if (!$isunknown(response[chain][cycle]) && !$isunknown(response[chain][cycle - 1]) &&
            response[chain][cycle] != response[chain][cycle - 1])
          toggles++;
      end
      if (toggles >= 8)
        chain_fault[chain] = "moves only with both clocks running, so it crosses a clock domain";
      else if (chain_fault[chain] == "")
        chain_fault[chain] = $sformatf("broken, or longer than %0d stages: no walking one came out", window);
      return;
    end

    for (int cycle = 0; cycle < response[chain].size(); cycle++) begin
      expected = (cycle >= chain_length[chain] ? stimulus[chain][cycle - chain_length[chain]] : 1'b0)
                 ^ chain_inverts[chain];
      if (response[chain][cycle] !== expected) begin
        if (wrong == 0) first = cycle;
        wrong++;
      end
    end
    chain_random[chain] = wrong == 0 ? "ok" : $sformatf("%0d wrong from cycle %0d", wrong, first);

    if (chain_fault[chain] != "")
      return;
    if (chain_walk[chain] != "ok" || wrong != 0)
      chain_fault[chain] = "pattern corrupted";
    else if (DOMAIN_NAME[chain_domain[chain]] != report_clock[chain])
      chain_fault[chain] = $sformatf("clocked by %s, the report gives %s", DOMAIN_NAME[chain_domain[chain]],
                                     report_clock[chain]);
    else if (chain_length[chain] < report_length[chain])
      chain_fault[chain] = $sformatf("too short, the report gives %0d", report_length[chain]);
    else if (chain_length[chain] > report_length[chain])
      chain_fault[chain] = $sformatf("too long, the report gives %0d", report_length[chain]);
    else if (chain_inverts[chain] != chain_length[chain][0])
      chain_fault[chain] = "inversion does not follow the count of inverting stages";
  endfunction

  // Print one line a chain and the totals
  task automatic summarize();
    int stages = 0;
    int failed = 0;

    foreach (chain_domain[chain]) begin
      check_chain(chain);
      if (chain_domain[chain] == UNKNOWN) begin
        $display("scan: chain %2d  %s  length    ?  %s  walk %s  random %s  report %s %0d  FAIL: %s",
                 chain, pad("none", 8), pad("", 13), pad("lost", 8), pad("-", 8), report_clock[chain],
                 report_length[chain], chain_fault[chain]);
      end else begin
        stages += chain_length[chain];
        $display("scan: chain %2d  %s  length %4d  %s  walk %s  random %s  report %s %0d  %s",
                 chain, pad(DOMAIN_NAME[chain_domain[chain]], 8), chain_length[chain],
                 pad(chain_inverts[chain] ? "inverting" : "non-inverting", 13), pad(chain_walk[chain], 8),
                 pad(chain_random[chain], 8), report_clock[chain], report_length[chain],
                 chain_fault[chain] == "" ? "pass" : {"FAIL: ", chain_fault[chain]});
      end
      if (chain_fault[chain] != "") begin
        failed++;
        $error("scan: chain %0d %s", chain, chain_fault[chain]);
      end
    end

    $display("scan: %0d chains hold %0d stages; the netlist has %0d scan flip-flops", CHAINS, stages, scan_flops);
    if (stages != scan_flops) begin
      failed++;
      $error("scan: the chains hold %0d stages, but the netlist has %0d scan flip-flops", stages, scan_flops);
    end
    failures = failed;
  endtask

  initial begin
    string report;

    if (!$value$plusargs("report=%s", report) || !$value$plusargs("scan_flops=%d", scan_flops)) begin
      $error("scan: give +report=FILE and +scan_flops=N");
      $finish;
    end
    foreach (chain_domain[chain]) begin
      chain_domain[chain] = UNKNOWN;
      chain_walk[chain] = "none";
      chain_random[chain] = "-";
      chain_fault[chain] = "";
    end
    read_report(report);

    walk_alone(CORE);
    walk_alone(HOST);
    shift_both();
    summarize();

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d faults", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $error("scan: watchdog expired");
    $finish;
  end

endmodule
