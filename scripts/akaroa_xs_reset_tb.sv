module akaroa_xs_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 7.14ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam int RST_N_CYCLES = 16;        // shortest rst_n, in clk cycles and at least 4 pclk cycles
  localparam int PRESETN_CYCLES = 4;       // shortest presetn, in pclk cycles
  localparam int RUN_CYCLES = 100;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [15:0] apb_paddr = 16'd0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The APB clock starts out of phase with the main clock.
  initial begin
    #3.1ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // DESIGN
  // Every input but the APB requests is held at its idle value.
  logic [19:0] scan_out;
  logic        hit_u_tready;
  logic        hit_v_tready;
  logic        hit_c_tready;
  logic        rec_tvalid;
  logic [63:0] rec_tdata;
  logic        rec_tlast;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  akaroa_xs dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out),
    .hit_u_tvalid (1'b0),
    .hit_u_tready (hit_u_tready),
    .hit_u_tdata  (32'd0),
    .hit_u_tlast  (1'b0),
    .hit_v_tvalid (1'b0),
    .hit_v_tready (hit_v_tready),
    .hit_v_tdata  (32'd0),
    .hit_v_tlast  (1'b0),
    .hit_c_tvalid (1'b0),
    .hit_c_tready (hit_c_tready),
    .hit_c_tdata  (32'd0),
    .hit_c_tlast  (1'b0),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (1'b1),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (1'b0),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // CHECKS
  // Record data go unchecked while TVALID is low. Read data are checked by the register reads below.
  bit checking = 1'b0;
  int unknown = 0;
  string reported [$];

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      foreach (reported[i])
        if (reported[i] == name)
          return;
      reported.push_back(name);
      $display("FAIL %s is unknown at %t", name, $realtime);
    end
  endtask

  task automatic check_outputs();
    if (checking) begin
      expect_known("scan_out", scan_out);
      expect_known("hit_u_tready", hit_u_tready);
      expect_known("hit_v_tready", hit_v_tready);
      expect_known("hit_c_tready", hit_c_tready);
      expect_known("rec_tvalid", rec_tvalid);
      expect_known("rec_tlast", rec_tlast);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (rec_tvalid === 1'b1)
        expect_known("rec_tdata", rec_tdata);
    end
  endtask

  always @(negedge clk)
    check_outputs();

  // REGISTER READS
  // STATUS and the six counters are read after each reset. Every bit must be known, and no
  // counter may count anything: no beat, record or request reaches the design.
  localparam int APB_TIMEOUT = 32;          // pclk cycles; a counter read answers in under 10

  task automatic apb_read(logic [15:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    // pready is a register, so its value at a falling edge holds through the next rising edge.
    while (apb_pready !== 1'b1 && waits <= APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    data = apb_prdata;
    error = apb_pready === 1'b1 ? apb_pslverr : 1'b1;
    if (apb_pready !== 1'b1)
      $display("FAIL APB read of %04h not answered in %0d pclk cycles", address, APB_TIMEOUT);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  int register_misses = 0;

  task automatic read_registers(string after);
    logic [31:0] data;
    logic error;
    for (int a = 0; a < 7; a++) begin
      logic [15:0] address;
      address = a == 0 ? 16'h0008 : 16'(16'h000C + 4 * a);
      apb_read(address, data, error);
      if (error !== 1'b0) begin
        register_misses++;
        $display("FAIL read of %04h after %s ended with PSLVERR or was not answered", address, after);
      end else if ($isunknown(data)) begin
        register_misses++;
        $display("FAIL read of %04h after %s is unknown: %08h", address, after, data);
      end else if (a > 0 && data[15:0] != 16'd0) begin
        register_misses++;
        $display("FAIL counter %04h reads %0d after %s, expected 0", address, data[15:0], after);
      end
    end
  endtask

  always @(negedge pclk)
    check_outputs();

  // RESETS
  // Both resets are asserted together from power-up, then each alone mid-run, every time for its
  // shortest length. A length of 0 leaves that reset unapplied.
  int rst_n_cycles = RST_N_CYCLES;
  int presetn_cycles = PRESETN_CYCLES;
  realtime rst_n_length;
  realtime presetn_length;

  task automatic pulse_rst_n();
    if (rst_n_cycles > 0)
      rst_n = 1'b0;
    #(rst_n_length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    if (presetn_cycles > 0)
      presetn = 1'b0;
    #(presetn_length);
    presetn = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("rst_n_cycles=%d", rst_n_cycles));
    void'($value$plusargs("presetn_cycles=%d", presetn_cycles));
    rst_n_length = rst_n_cycles * CLK_PERIOD;
    if (rst_n_length < 4 * PCLK_PERIOD)
      rst_n_length = 4 * PCLK_PERIOD;
    presetn_length = presetn_cycles * PCLK_PERIOD;

    @(negedge clk);
    fork
      pulse_rst_n();
      pulse_presetn();
    join
    checking = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    read_registers("power-up");

    pulse_rst_n();
    repeat (RUN_CYCLES) @(negedge clk);
    read_registers("the rst_n pulse");

    pulse_presetn();
    repeat (RUN_CYCLES) @(negedge clk);
    read_registers("the presetn pulse");

    if (unknown)
      $fatal(1, "FAIL control outputs were unknown in %0d samples after reset", unknown);
    if (register_misses)
      $fatal(1, "FAIL %0d register reads after reset were unknown, refused or not zero", register_misses);
    $display("PASS no control output unknown after reset, STATUS and the counters known and the counters zero");
    $finish;
  end

endmodule
