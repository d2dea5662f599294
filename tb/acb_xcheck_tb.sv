// Four-state check that no control output of the buffer is unknown after reset
`timescale 1ns / 1ps

module acb_xcheck_tb;

  localparam int  LANES = 40;
  localparam real HALF_PERIOD = 0.3335;
  localparam int  CORE_RESET_EDGES = 4;
  localparam int  CSR_RESET_EDGES = 2;
  localparam int  WAIT_LIMIT = 200;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL        = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] ADDRESS_LAYER_CFG   = 12'h020;
  localparam logic [11:0] ADDRESS_LAYER_BEATS = 12'h024;
  localparam logic [11:0] ADDRESS_LOOP_COUNT  = 12'h028;
  localparam logic [11:0] ADDRESS_LOOP_STRIDE = 12'h02C;
  localparam logic [11:0] ADDRESS_BASE        = 12'h030;
  localparam logic [11:0] ADDRESS_UNMAPPED    = 12'h01C;

  logic                clk;
  logic                csr_clk;
  logic                rst_n;
  logic                csr_rst_n;
  logic                psum_valid;
  logic                psum_first;
  logic                psum_last;
  logic [1:0]          psum_group;
  logic [32*LANES-1:0] psum_data;
  logic                layer_start;
  logic                layer_done;
  logic                drain_valid;
  logic                drain_ready;
  logic [6:0]          drain_row;
  logic [1:0]          drain_group;
  logic [32*LANES-1:0] drain_data;
  logic                irq;
  logic                axil_awvalid;
  logic                axil_awready;
  logic [11:0]         axil_awaddr;
  logic                axil_wvalid;
  logic                axil_wready;
  logic [31:0]         axil_wdata;
  logic [3:0]          axil_wstrb;
  logic                axil_bvalid;
  logic                axil_bready;
  logic [1:0]          axil_bresp;
  logic                axil_arvalid;
  logic                axil_arready;
  logic [11:0]         axil_araddr;
  logic                axil_rvalid;
  logic                axil_rready;
  logic [31:0]         axil_rdata;
  logic [1:0]          axil_rresp;
  logic                scan_en;
  logic [11:0]         scan_in;
  logic [11:0]         scan_out;

  acb dut (.*);

  // Clocks: csr_clk rises with every other clk edge, in the same time step.
  initial begin
    clk = 1'b0;
    csr_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      csr_clk = ~csr_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // checks, taken at the falling clk edge
  bit checking;
  int cycles_checked;
  int unknown_count;
  int transfers;
  int layers_done;
  int irq_cycles;

  task automatic expect_known(input string name, input logic [6:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $error("%t: %s is %0b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      expect_known("drain_valid", drain_valid);
      expect_known("layer_done", layer_done);
      expect_known("irq", irq);
      expect_known("axil_awready", axil_awready);
      expect_known("axil_wready", axil_wready);
      expect_known("axil_bvalid", axil_bvalid);
      expect_known("axil_bresp", axil_bresp);
      expect_known("axil_arready", axil_arready);
      expect_known("axil_rvalid", axil_rvalid);
      expect_known("axil_rresp", axil_rresp);
      if (drain_valid === 1'b1) begin
        expect_known("drain_row", drain_row);
        expect_known("drain_group", drain_group);
      end
      if (drain_valid === 1'b1 && drain_ready === 1'b1) begin
        transfers++;
      end
      if (layer_done === 1'b1) begin
        layers_done++;
      end
      if (irq === 1'b1) begin
        irq_cycles++;
      end
    end
  end

  // Stimulus changes at the falling clk edge, away from every edge that samples it.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic csr_cycle();
    @(posedge csr_clk);
    @(negedge clk);
  endtask

  task automatic core_inputs_unknown();
    psum_valid = 1'bx;
    psum_first = 1'bx;
    psum_last = 1'bx;
    psum_group = 2'bxx;
    psum_data = 'x;
    layer_start = 1'bx;
    drain_ready = 1'bx;
  endtask

  task automatic core_inputs_idle();
    psum_valid = 1'b0;
    psum_first = 1'b0;
    psum_last = 1'b0;
    psum_group = 2'd0;
    psum_data = '0;
    layer_start = 1'b0;
    drain_ready = 1'b1;
  endtask

  task automatic csr_inputs_unknown();
    axil_awvalid = 1'bx;
    axil_awaddr = 'x;
    axil_wvalid = 1'bx;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_bready = 1'bx;
    axil_arvalid = 1'bx;
    axil_araddr = 'x;
    axil_rready = 1'bx;
  endtask

  task automatic csr_inputs_idle();
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
  endtask

  // AXI4-Lite accesses, one at a time
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    while (!response_taken) begin
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      response_taken = axil_bvalid && axil_bready;
      csr_cycle();
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
      waited++;
      if (waited > WAIT_LIMIT) $fatal(1, "write to %h got no response", address);
    end
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit address_taken;
    bit response_taken;
    int waited;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    while (!response_taken) begin
      address_taken = axil_arvalid && axil_arready;
      response_taken = axil_rvalid && axil_rready;
      csr_cycle();
      if (address_taken) axil_arvalid = 1'b0;
      waited++;
      if (waited > WAIT_LIMIT) $fatal(1, "read of %h got no response", address);
    end
    axil_rready = 1'b0;
  endtask

  // layers
  task automatic program_layer(input logic [31:0] layer_cfg, input logic [31:0] beats_m1,
                               input logic [31:0] loop_count, input logic [31:0] loop_stride);
    axi_write(ADDRESS_LAYER_CFG, layer_cfg);
    axi_write(ADDRESS_LAYER_BEATS, beats_m1);
    axi_write(ADDRESS_LOOP_COUNT, loop_count);
    axi_write(ADDRESS_LOOP_STRIDE, loop_stride);
    axi_write(ADDRESS_BASE, 32'h0000_0000);
    axi_write(ADDRESS_CTRL, 32'h0000_0001);
  endtask

  task automatic start_layer();
    layer_start = 1'b1;
    core_cycles(1);
    layer_start = 1'b0;
  endtask

  task automatic send_beat(input int number, input bit first, input bit last);
    psum_valid = 1'b1;
    psum_first = first;
    psum_last = last;
    psum_group = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      psum_data[32*lane +: 32] = 32'(number * 7919 + lane * 263 - 4000);
    end
    core_cycles(1);
    psum_valid = 1'b0;
  endtask

  task automatic wait_layer_done(input int count);
    int waited;
    while (layers_done < count) begin
      core_cycles(1);
      waited++;
      if (waited > WAIT_LIMIT) $fatal(1, "layer_done %0d never came", count);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets at their minimum lengths from an all-unknown start
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    core_inputs_unknown();
    csr_inputs_unknown();
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    core_cycles(CORE_RESET_EDGES - 1);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    core_inputs_idle();
    csr_inputs_idle();

    // register access in the first cycle after reset, mapped and unmapped
    axi_read(ADDRESS_ID);
    axi_read(ADDRESS_UNMAPPED);
    axi_write(ADDRESS_UNMAPPED, 32'hFFFF_FFFF);
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0000_0007);

    // Layer of eight beats in INT8 with pairs folded: rows 0 to 3 twice,
    // first passes then last passes.
    program_layer(32'h0000_0311, 32'd7, 32'h0000_0103, 32'h0000_0001);
    start_layer();
    for (int beat = 0; beat < 8; beat++) begin
      send_beat(beat, beat < 4, beat >= 4);
    end

    // drain_ready low for two cycles with results waiting
    core_cycles(6);
    drain_ready = 1'b0;
    core_cycles(2);
    drain_ready = 1'b1;
    wait_layer_done(1);
    axi_read(ADDRESS_STATUS);
    axi_write(ADDRESS_STATUS, 32'h0000_0007);

    // Layer of single-pass beats in INT32, cut by a core reset alone
    program_layer(32'h0000_0000, 32'd15, 32'h0000_0007, 32'h0000_0001);
    start_layer();
    for (int beat = 0; beat < 6; beat++) begin
      send_beat(beat + 100, 1'b1, 1'b1);
    end
    rst_n = 1'b0;
    core_inputs_unknown();
    core_cycles(CORE_RESET_EDGES);
    rst_n = 1'b1;
    core_inputs_idle();

    // beat and start in the first cycle after the core reset: ignored and refused
    layer_start = 1'b1;
    send_beat(200, 1'b1, 1'b1);
    layer_start = 1'b0;
    core_cycles(4);

    // CSR reset alone while a read waits for its response
    axil_arvalid = 1'b1;
    axil_araddr = ADDRESS_STATUS;
    axil_rready = 1'b0;
    csr_cycle();
    csr_cycle();
    csr_rst_n = 1'b0;
    csr_inputs_unknown();
    repeat (CSR_RESET_EDGES) csr_cycle();
    csr_rst_n = 1'b1;
    csr_inputs_idle();
    axi_read(ADDRESS_STATUS);

    // one more layer after both resets
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0000_0001);
    program_layer(32'h0000_0000, 32'd1, 32'h0000_0001, 32'h0000_0001);
    start_layer();
    send_beat(300, 1'b1, 1'b1);
    send_beat(301, 1'b1, 1'b1);
    wait_layer_done(2);
    core_cycles(16);

    // The check means little without traffic, so it must have seen some.
    if (transfers == 0) $error("no result left the drain");
    if (irq_cycles == 0) $error("irq never rose");
    if (unknown_count > 0) $error("%0d unknown control outputs", unknown_count);
    $display("XCHECK cycles %0d, transfers %0d, layers done %0d, unknown %0d",
             cycles_checked, transfers, layers_done, unknown_count);
    if (unknown_count == 0 && transfers > 0 && irq_cycles > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20000.0);
    $fatal(1, "watchdog: the bench did not finish");
  end

endmodule
