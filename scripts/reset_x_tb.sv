`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real AHB_PERIOD = 2.5;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 600;
  localparam int RESET_CYCLES = 20;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic [8:0] scan_out;
  logic qm_upd_ready;
  logic mac_air_ready;
  logic snd_wr_ready;
  logic tfb_req_ready;
  logic tfb_desc_valid;
  logic [63:0] tfb_desc_data;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic check_core = 1'b0;
  logic check_ahb = 1'b0;
  int core_checks = 0;
  int ahb_checks = 0;
  int errors = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;

  // idle inputs
  mu_sched dut (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n),
    .rst_ahb_n(rst_ahb_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .qm_upd_valid(1'b0),
    .qm_upd_ready(qm_upd_ready),
    .qm_upd_data(64'd0),
    .mac_air_valid(1'b0),
    .mac_air_ready(mac_air_ready),
    .mac_air_data(48'd0),
    .snd_wr_valid(1'b0),
    .snd_wr_ready(snd_wr_ready),
    .snd_wr_addr(9'd0),
    .snd_wr_data(64'd0),
    .snd_wr_last(1'b0),
    .tfb_req_valid(1'b0),
    .tfb_req_ready(tfb_req_ready),
    .tfb_req_data(8'd0),
    .tfb_desc_valid(tfb_desc_valid),
    .tfb_desc_ready(1'b1),
    .tfb_desc_data(tfb_desc_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // control outputs by domain, sampled half a cycle after the launching edge
  always @(negedge clk_core) begin
    if (check_core) begin
      core_checks++;
      if ((^{qm_upd_ready, mac_air_ready, snd_wr_ready, tfb_req_ready, tfb_desc_valid, scan_out[7:0]}) === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("%t: core control output unknown: qm_upd_ready %b mac_air_ready %b snd_wr_ready %b tfb_req_ready %b tfb_desc_valid %b scan_out[7:0] %b",
                   $realtime, qm_upd_ready, mac_air_ready, snd_wr_ready, tfb_req_ready, tfb_desc_valid, scan_out[7:0]);
        end
      end
    end
  end

  always @(negedge clk_ahb) begin
    if (check_ahb) begin
      ahb_checks++;
      if ((^{ahb_hreadyout, ahb_hresp, scan_out[8]}) === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("%t: ahb control output unknown: ahb_hreadyout %b ahb_hresp %b scan_out[8] %b",
                   $realtime, ahb_hreadyout, ahb_hresp, scan_out[8]);
        end
      end
    end
  end

  // The fabric releases its reset just after a rising clk_ahb edge. The core reset is released
  // between clock edges, because its synchronizer must accept any release time.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        check_core = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_ahb);
        check_ahb = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk_ahb);
    #0.1 rst_ahb_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_ahb);

    // core reset alone
    #0.2 rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.4 rst_core_n = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk_ahb);

    // fabric reset alone
    #0.1 rst_ahb_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_ahb);
    #0.1 rst_ahb_n = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk_ahb);

    if (errors == 0) begin
      $display("RESET X PASS: %0d core and %0d ahb samples known", core_checks, ahb_checks);
    end else begin
      $display("RESET X FAIL: %0d of %0d samples unknown", errors, core_checks + ahb_checks);
    end
    $finish;
  end

endmodule
