// Control crossing through a minimum core reset
`timescale 1ns/1ps

module crossing_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam int  HCLK_PERIOD_PS = 2500;
  localparam int  PHASES = 100;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  REGISTER_RESET_CYCLES = 8;
  localparam int  STATUS_AGE = 12;
  localparam int  WIRE_DELAYS_PS [5] = '{0, 100, 150, 250, 400};

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam int STATUS_ACTIVE_PHASE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_CTRL_PENDING = 2;
  localparam int STATUS_CORE_RESET = 3;

  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [7:0]   haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [15:0]  scan_out;

  schedar_hje dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata ('0),
    .s_axis_tkeep ('0),
    .s_axis_tlast (1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Crossing wires as transport delays into both synchronizers
  // The copies are forced onto the synchronizer inputs, so the register file's own nets stay as they are.
  real  wire_delay;
  logic control_req_late;
  logic control_ack_late;

  always @(dut.u_regs.control_req)
    control_req_late <= #(wire_delay) dut.u_regs.control_req;

  always @(dut.u_regs.control_ack)
    control_ack_late <= #(wire_delay) dut.u_regs.control_ack;

  initial begin
    force dut.u_regs.u_control_req_sync.async_in = control_req_late;
    force dut.u_regs.u_control_ack_sync.async_in = control_ack_late;
  end

  // Clocks; a phase move stretches one low half-period of hclk
  int shift_ps;
  int shift_request;
  int shift_done;
  int shift_total_ps;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    shift_done = 0;
    forever begin
      #(HCLK_PERIOD_PS / 2000.0) hclk = ~hclk;
      if (!hclk && shift_request != shift_done) begin
        shift_done = shift_request;
        #(shift_ps / 1000.0);
      end
    end
  end

  // Move the rising edges of hclk to phase_ps after those of core_clk, modulo one hclk period
  task automatic set_hclk_phase(int phase_ps);
    int now_ps;
    now_ps = (HCLK_PERIOD_PS / 2 - 500 + shift_total_ps) % HCLK_PERIOD_PS;
    shift_ps = ((phase_ps - now_ps) % HCLK_PERIOD_PS + HCLK_PERIOD_PS) % HCLK_PERIOD_PS;
    if (shift_ps == 0)
      return;
    shift_total_ps += shift_ps;
    shift_request++;
    repeat (3) @(posedge hclk);
  endtask

  // AHB-Lite master, driving just after each hclk edge
  int errors;

  task automatic ahb_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    read_data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      errors++;
      $display("ERROR: %0.3f ns: %s of %h answered hreadyout %b, hresp %b", $realtime, write ? "write" : "read", address,
               hreadyout, hresp);
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb_transfer(0, ADDR_STATUS, '0, value);
  endtask

  // Both resets, then the clear
  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (REGISTER_RESET_CYCLES + 2) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
  endtask

  // One CTRL write, a minimum core reset from the edge after the core takes it, and the outcome
  // Returns 0 when the change is discarded, 1 when the core takes it again after the reset, 2 when it is revived.
  task automatic reset_after_take(output int outcome);
    logic [31:0] value;
    logic [31:0] early;
    logic [31:0] late;
    int          waited;
    power_up();
    read_status(value);
    if (value !== 32'h0) begin
      errors++;
      $display("ERROR: %0.3f ns: STATUS reads %h after both resets", $realtime, value);
    end
    ahb_transfer(1, ADDR_CTRL, 32'h1, value);

    // Wait for the core-side acknowledge, then reset from the next edge
    waited = 0;
    do begin
      @(posedge core_clk);
      #0.01;
      waited++;
    end while (dut.u_regs.control_ack !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      errors++;
      $display("ERROR: %0.3f ns: the core did not take the CTRL write", $realtime);
    end
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;

    // STATUS 100 ns after the reset, and once the core is idle after the clear
    #100;
    read_status(early);
    #600;
    waited = 0;
    do begin
      read_status(late);
      waited++;
    end while ((late[STATUS_CTRL_PENDING] !== 1'b0 || late[STATUS_BUSY] !== 1'b0) && waited < 400);
    repeat (STATUS_AGE + 1) @(posedge hclk);
    read_status(late);

    if (late[STATUS_CTRL_PENDING] !== 1'b0 || late[STATUS_BUSY] !== 1'b0 || late[STATUS_CORE_RESET] !== 1'b0) begin
      errors++;
      $display("ERROR: %0.3f ns: STATUS reads %h long after the reset, not idle", $realtime, late);
      outcome = 2;
    end else if (early[STATUS_CTRL_PENDING] === 1'b0 && late[STATUS_ACTIVE_PHASE] === 1'b1) begin
      outcome = 2;
    end else begin
      outcome = late[STATUS_ACTIVE_PHASE] === 1'b1 ? 1 : 0;
    end
  endtask

  initial begin : run
    int outcome;
    int counts [3];
    int revived_total;
    int phase_ps;
    errors = 0;
    revived_total = 0;
    shift_request = 0;
    shift_total_ps = 0;
    wire_delay = 0.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    $display("crossing: CTRL write, then a %0d-cycle core reset from the edge after the core takes it, at %0d hclk phases",
             CORE_RESET_CYCLES, PHASES);
    foreach (WIRE_DELAYS_PS[delay_index]) begin
      wire_delay = WIRE_DELAYS_PS[delay_index] / 1000.0;
      counts = '{0, 0, 0};
      for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
        phase_ps = HCLK_PERIOD_PS * phase_index / PHASES;
        set_hclk_phase(phase_ps);
        reset_after_take(outcome);
        counts[outcome]++;
        if (outcome == 2)
          $display("ERROR: wire delay %0d ps, hclk %0d ps after core_clk: CTRL_PENDING fell after the reset and the core then entered the probe phase",
                   WIRE_DELAYS_PS[delay_index], phase_ps);
      end
      revived_total += counts[2];
      $display("crossing: wire delay %3d ps: %0d discarded, %0d taken after the reset, %0d revived", WIRE_DELAYS_PS[delay_index],
               counts[0], counts[1], counts[2]);
    end
    if (errors == 0 && revived_total == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL");
      $error("%0d revived changes, %0d other errors", revived_total, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3_000_000;
    $display("CROSSING FAIL");
    $error("watchdog: no verdict after 3 ms");
    $finish;
  end

endmodule
