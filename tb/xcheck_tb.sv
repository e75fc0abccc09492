// Reset X check testbench
`timescale 1ns/1ps

module xcheck_tb;

  // Hold each reset for its minimum length, then watch past the clear that follows a core reset
  localparam int CORE_RESET_CYCLES = 4;
  localparam int HOST_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 600;

  // scan_out carries the last register of each chain, which is data outside shift, so it is counted with the
  // data outputs below.
  localparam int OUTPUTS = 6;
  localparam int TKEEP = 3;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                                              "hreadyout", "hresp"};
  localparam int OUTPUT_WIDTH [OUTPUTS] = '{1, 1, 1, 32, 1, 1};
  localparam string OUTPUT_CLOCK [OUTPUTS] = '{"core_clk", "core_clk", "core_clk", "core_clk", "hclk", "hclk"};

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  always #0.5ns core_clk = ~core_clk;
  always #1.25ns hclk = ~hclk;

  // Hold the other inputs at their idle values: no beat offered, no match taken, no transfer, scan off
  schedar_hje dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata ('0),
    .s_axis_tkeep ('0),
    .s_axis_tlast (1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  bit      core_released;
  bit      host_released;
  int      checked [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic [31:0] last_value [OUTPUTS];
  int      data_unknown;
  int      read_unknown;
  int      scan_unknown;

  function automatic logic [31:0] output_value(int index);
    case (index)
      0: return 32'(s_axis_tready);
      1: return 32'(m_axis_tvalid);
      2: return 32'(m_axis_tlast);
      3: return m_axis_tkeep;
      4: return 32'(hreadyout);
      default: return 32'(hresp);
    endcase
  endfunction

  function automatic string bits(logic [31:0] value, int width);
    string text = $sformatf("%b", value);
    return text.substr(32 - width, 31);
  endfunction

  // Check an output once its domain is out of reset; m_axis_tkeep qualifies data, so only with m_axis_tvalid
  function automatic bit watched(int index);
    case (OUTPUT_CLOCK[index])
      "core_clk": return core_released && (index != TKEEP || m_axis_tvalid === 1'b1);
      "hclk": return host_released;
      default: return core_released && host_released;
    endcase
  endfunction

  // Release each reset at a falling edge of its own clock
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck: from an all-X start, core_rst_n low for %0d core_clk cycles and hresetn low for %0d hclk cycles",
             CORE_RESET_CYCLES, HOST_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("xcheck: core_rst_n released at %0t", $realtime);
  end

  initial begin
    repeat (HOST_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    host_released = 1'b1;
    $display("xcheck: hresetn released at %0t", $realtime);
  end

  // Sample off every clock edge, just after each falling edge of core_clk, from the core's release on
  initial begin
    int cycles;

    cycles = 0;
    wait (core_released);
    $display("xcheck: watching the outputs for %0d core_clk cycles", WATCH_CYCLES);
    while (cycles < WATCH_CYCLES) begin
      @(negedge core_clk);
      #0.1ns;
      cycles++;
      if (cycles % 200 == 0)
        $display("xcheck: %0d cycles, s_axis_tready %b m_axis_tvalid %b hreadyout %b", cycles, s_axis_tready,
                 m_axis_tvalid, hreadyout);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!watched(index)) continue;
        checked[index]++;
        last_value[index] = output_value(index);
        if ($isunknown(output_value(index))) begin
          if (unknown[index] == 0) first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end
      if (m_axis_tvalid !== 1'b1 && $isunknown({m_axis_tdata, m_axis_tkeep})) data_unknown++;
      if ($isunknown(hrdata)) read_unknown++;
      if ($isunknown(scan_out)) scan_unknown++;
    end
    report();
    $finish;
  end

  // Print one line an output and the verdict
  task automatic report();
    int failed = 0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $error("xcheck: %s (%s) is X or Z in %0d of %0d samples, first at %0t, ends at %s", OUTPUT_NAME[index],
               OUTPUT_CLOCK[index], unknown[index], checked[index], first_unknown[index],
               bits(last_value[index], OUTPUT_WIDTH[index]));
      end else if (checked[index] == 0) begin
        $display("xcheck: %s (%s) not checked: m_axis_tvalid never rose", OUTPUT_NAME[index], OUTPUT_CLOCK[index]);
      end else begin
        $display("xcheck: %s (%s) known in all %0d samples, ends at %s  pass", OUTPUT_NAME[index],
                 OUTPUT_CLOCK[index], checked[index], bits(last_value[index], OUTPUT_WIDTH[index]));
      end
    end
    $display("xcheck: data left unchecked: m_axis_tdata and m_axis_tkeep unknown in %0d samples with m_axis_tvalid low, hrdata in %0d with no read, scan_out in %0d outside shift",
             data_unknown, read_unknown, scan_unknown);
    if (failed == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d outputs unknown after reset", failed);
  endtask

  // Stop a run that hangs
  initial begin
    #100us;
    $error("xcheck: watchdog expired");
    $finish;
  end

endmodule
