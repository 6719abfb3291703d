// ============================================================================
// regs_tb.sv : AXI4-Lite slave and register file test
// ============================================================================

`timescale 1ns / 1ps

module regs_tb;

  localparam real CFG_PERIOD = 1.882;

  logic         core_clk;
  logic         core_reset;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         core_rst_n;
  logic         cfg_reset;
  logic         port_cfg_reset;
  logic         port_core_hold;
  logic         port_reset;

  logic [11:0]  awaddr;
  logic         awvalid;
  logic         awready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [11:0]  araddr;
  logic         arvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready;

  logic         busy;
  logic         active_bank;
  logic         set_complete;
  logic         rx_overflow;
  logic [15:0]  drop_count;
  logic [15:0]  cut_count;
  logic [15:0]  stray_count;
  logic [15:0]  idle_timeout;
  logic [31:0]  nco_freq;
  logic [31:0]  nco_phase;
  logic         loop_enable;
  logic [3:0]   gain_freq;
  logic [3:0]   gain_phase;
  logic [127:0] guard;

  // Scoreboard
  logic [1:0]   write_expected [$];
  logic [33:0]  read_expected [$];
  logic         write_ready_last;
  int           writes_accepted;
  int           reads_accepted;
  int           errors;

  // Register model
  logic [31:0]  model [logic [11:0]];

  // Port state at the edges
  logic [4:0]   outputs_after_edge;
  bit           cfg_reset_since_edge;
  logic         core_pin_last;
  int           core_edges = 100;
  int           edge_number;

  // ==========================================================================
  // Design
  // ==========================================================================

  iqc_reset_sync u_reset_cfg  (.clk (cfg_clk), .reset_n (cfg_rst_n), .reset (cfg_reset));
  iqc_reset_sync u_reset_port (.clk (cfg_clk), .reset_n (cfg_rst_n), .reset (port_cfg_reset));

  iqc_reset_sync u_reset_core (.clk (core_clk), .reset_n (core_rst_n), .reset (core_reset));

  iqc_sync #(
    .WIDTH (1)
  ) u_reset_core_cfg (
    .clk      (cfg_clk),
    .reset    (1'b0),
    .async_in (core_reset),
    .sync_out (port_core_hold)
  );

  assign port_reset = port_cfg_reset | port_core_hold;

  iqc_regs dut (
    .clk          (cfg_clk),
    .cfg_reset    (cfg_reset),
    .port_reset   (port_reset),
    .awaddr       (awaddr),
    .awvalid      (awvalid),
    .awready      (awready),
    .wdata        (wdata),
    .wstrb        (wstrb),
    .wvalid       (wvalid),
    .wready       (wready),
    .bresp        (bresp),
    .bvalid       (bvalid),
    .bready       (bready),
    .araddr       (araddr),
    .arvalid      (arvalid),
    .arready      (arready),
    .rdata        (rdata),
    .rresp        (rresp),
    .rvalid       (rvalid),
    .rready       (rready),
    .busy         (busy),
    .active_bank  (active_bank),
    .set_complete (set_complete),
    .rx_overflow  (rx_overflow),
    .drop_count   (drop_count),
    .cut_count    (cut_count),
    .stray_count  (stray_count),
    .idle_timeout (idle_timeout),
    .nco_freq     (nco_freq),
    .nco_phase    (nco_phase),
    .loop_enable  (loop_enable),
    .gain_freq    (gain_freq),
    .gain_phase   (gain_phase),
    .guard        (guard)
  );

  // core_clk has twice the rate, with every second rising edge on cfg_clk's.
  // Both toggle in one process, so that coinciding edges share a time step.
  initial begin
    cfg_clk  = 1'b0;
    core_clk = 1'b1;
    forever begin
      #(CFG_PERIOD / 4.0);
      core_clk = 1'b0;
      #(CFG_PERIOD / 4.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      12'h008 : return 32'h0000FFFF;
      12'h014 : return 32'h00000001;
      12'h018 : return 32'h00000F0F;
      12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C : return 32'hFFFFFFFF;
      default : return 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] status_value(input logic [11:0] address);
    case (address)
      12'h030 : return {28'd0, rx_overflow, set_complete, active_bank, busy};
      12'h034 : return {16'd0, drop_count};
      12'h038 : return {16'd0, cut_count};
      default : return {16'd0, stray_count};
    endcase
  endfunction

  function automatic logic readable(input logic [11:0] address);
    return (address == 12'h000) || (field_mask(address) != 0) ||
           (address == 12'h030) || (address == 12'h034) || (address == 12'h038) || (address == 12'h03C);
  endfunction

  task automatic model_reset;
    model[12'h000] = 32'h49514301;
    model[12'h008] = 32'h00000100;
    model[12'h00C] = 32'h00000000;
    model[12'h010] = 32'h00000000;
    model[12'h014] = 32'h00000001;
    model[12'h018] = 32'h00000308;
    model[12'h020] = 32'h6B8F2C35;
    model[12'h024] = 32'h93D4A1E6;
    model[12'h028] = 32'h2F5C8B71;
    model[12'h02C] = 32'hC61E49DA;
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    if ((address >= 12'h030) && (address <= 12'h03C) && (address[1:0] == 2'b00)) begin
      return status_value(address);
    end
    if (model.exists(address)) begin
      return model[address];
    end
    return 32'h0;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Rising edges since core_rst_n last changed, and the outputs just after
  // each edge. No reset pin changes within 0.05 ns of an edge.
  always @(posedge cfg_clk) begin
    if (core_rst_n !== core_pin_last) begin
      core_edges = 1;
    end else begin
      core_edges = core_edges + 1;
    end
    core_pin_last = core_rst_n;
    #(0.05);
    outputs_after_edge   = {awready, wready, bvalid, arready, rvalid};
    cfg_reset_since_edge = !cfg_rst_n;
  end

  // Sampled just before the rising edge, after any reset pin change of the
  // cycle, so that the values are those that the edge takes.
  always @(negedge cfg_clk) begin
    logic [31:0] mask;
    #(CFG_PERIOD / 2.0 - 0.05);

    // cfg_rst_n holds the outputs at once. core_rst_n alone holds them from
    // the fourth edge after its fall to the third after its rise, and only
    // ever from an edge, so that a master sees each handshake that the port
    // takes.
    edge_number = ((core_rst_n !== core_pin_last) ? 0 : core_edges) + 1;
    if (!cfg_rst_n || (!core_rst_n && (edge_number >= 4)) || (core_rst_n && (edge_number <= 3))) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        $display("regs_tb: handshake output high in reset at %0t, cfg_clk edge %0d after core_rst_n %s", $time,
                 edge_number, core_rst_n ? "rose" : "fell");
        errors = errors + 1;
      end
    end
    if (!cfg_reset_since_edge && ({awready, wready, bvalid, arready, rvalid} !== outputs_after_edge)) begin
      $display("regs_tb: handshake output changed between edges at %0t", $time);
      errors = errors + 1;
    end
    if (awready !== wready) begin
      $display("regs_tb: awready and wready differ at %0t", $time);
      errors = errors + 1;
    end
    if (awready && !(awvalid && wvalid)) begin
      $display("regs_tb: awready without both valids at %0t", $time);
      errors = errors + 1;
    end
    if (awready && write_ready_last) begin
      $display("regs_tb: awready high for two cycles at %0t", $time);
      errors = errors + 1;
    end
    if (awready && bvalid) begin
      $display("regs_tb: write accepted with a response pending at %0t", $time);
      errors = errors + 1;
    end
    if (arready && !arvalid) begin
      $display("regs_tb: arready without arvalid at %0t", $time);
      errors = errors + 1;
    end
    if (arready && rvalid) begin
      $display("regs_tb: read accepted with a response pending at %0t", $time);
      errors = errors + 1;
    end
    write_ready_last = awready;

    // Responses taken at the coming edge
    if (bvalid && bready) begin
      if (write_expected.size() == 0) begin
        $display("regs_tb: write response without a write at %0t", $time);
        errors = errors + 1;
      end else if (bresp !== write_expected.pop_front()) begin
        $display("regs_tb: wrong write response %b at %0t", bresp, $time);
        errors = errors + 1;
      end
    end
    if (rvalid && rready) begin
      if (read_expected.size() == 0) begin
        $display("regs_tb: read response without a read at %0t", $time);
        errors = errors + 1;
      end else begin
        logic [33:0] expected;
        expected = read_expected.pop_front();
        if ({rresp, rdata} !== expected) begin
          $display("regs_tb: read gave %b/%h, expected %b/%h at %0t", rresp, rdata, expected[33:32], expected[31:0], $time);
          errors = errors + 1;
        end
      end
    end

    // Transfers accepted at the coming edge; the read sees the old value
    if (arready && arvalid) begin
      reads_accepted = reads_accepted + 1;
      read_expected.push_back(readable(araddr) ? {2'b00, model_read(araddr)} : {2'b10, 32'h0});
    end
    if (awready && awvalid && wvalid) begin
      writes_accepted = writes_accepted + 1;
      write_expected.push_back((field_mask(awaddr) != 0) ? 2'b00 : 2'b10);
      mask = field_mask(awaddr) & {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};
      if (field_mask(awaddr) != 0) begin
        model[awaddr] = (model[awaddr] & ~mask) | (wdata & mask);
      end
    end
  end

  // A cfg reset loses what is in flight and restores the reset values
  always @(negedge cfg_rst_n) begin
    cfg_reset_since_edge = 1'b1;
    model_reset();
    write_expected.delete();
    read_expected.delete();
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int cycles;
    @(negedge cfg_clk);
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    cycles  = 0;
    @(negedge cfg_clk);
    while (!awready && (cycles < 20)) begin
      @(negedge cfg_clk);
      cycles = cycles + 1;
    end
    if (cycles >= 20) begin
      $display("regs_tb: write to %h not accepted", address);
      errors = errors + 1;
    end
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    if (!bvalid) begin
      $display("regs_tb: bvalid missing in the cycle after the write to %h", address);
      errors = errors + 1;
    end
    @(negedge cfg_clk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    int cycles;
    @(negedge cfg_clk);
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    cycles  = 0;
    @(negedge cfg_clk);
    while (!arready && (cycles < 20)) begin
      @(negedge cfg_clk);
      cycles = cycles + 1;
    end
    if (cycles >= 20) begin
      $display("regs_tb: read of %h not accepted", address);
      errors = errors + 1;
    end
    @(negedge cfg_clk);
    arvalid = 1'b0;
    if (!rvalid) begin
      $display("regs_tb: rvalid missing in the cycle after the read of %h", address);
      errors = errors + 1;
    end
    @(negedge cfg_clk);
  endtask

  task automatic read_all;
    for (int address = 0; address < 'h48; address += 4) begin
      axi_read(12'(address));
    end
  endtask

  task automatic check_outputs;
    if ((idle_timeout !== model[12'h008][15:0]) || (nco_freq !== model[12'h00C]) ||
        (nco_phase !== model[12'h010]) || (loop_enable !== model[12'h014][0]) ||
        (gain_freq !== model[12'h018][3:0]) || (gain_phase !== model[12'h018][11:8]) ||
        (guard !== {model[12'h02C], model[12'h028], model[12'h024], model[12'h020]})) begin
      $display("regs_tb: register outputs differ from the model at %0t", $time);
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Offers a write and a read in every cycle while a reset pin pulses
  task automatic offer_around_reset(input int which, input int delay_cycles, input real offset);
    fork
      begin
        @(negedge cfg_clk);
        awaddr  = (which == 0) ? 12'h020 : 12'h00C;
        wstrb   = 4'hF;
        araddr  = (which == 0) ? 12'h024 : 12'h00C;
        awvalid = 1'b1;
        wvalid  = 1'b1;
        arvalid = 1'b1;
        bready  = 1'b1;
        rready  = 1'b1;
        wdata = $urandom();
        repeat (40) begin
          @(negedge cfg_clk);
          if (awready) begin
            @(negedge cfg_clk);
            wdata = $urandom();
          end
        end

        // Valids stay up until their handshakes
        while (awvalid || arvalid) begin
          logic write_taken;
          logic read_taken;
          write_taken = awready;
          read_taken  = arready;
          @(negedge cfg_clk);
          if (write_taken) begin
            awvalid = 1'b0;
            wvalid  = 1'b0;
          end
          if (read_taken) begin
            arvalid = 1'b0;
          end
        end
      end
      begin
        repeat (delay_cycles) @(posedge cfg_clk);
        #(offset);
        if (which == 0) begin
          core_rst_n = 1'b0;
        end else begin
          cfg_rst_n = 1'b0;
        end
        repeat (8) @(posedge cfg_clk);
        #(offset);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
      end
    join
    repeat (6) @(negedge cfg_clk);
  endtask

  task automatic check_all_answered;
    repeat (4) @(negedge cfg_clk);
    if ((write_expected.size() != 0) || (read_expected.size() != 0)) begin
      $display("regs_tb: %0d writes and %0d reads without a response", write_expected.size(), read_expected.size());
      errors = errors + 1;
    end
  endtask

  initial begin
    int          seed;
    logic [11:0] address;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors           = 0;
    writes_accepted  = 0;
    reads_accepted   = 0;
    write_ready_last = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
    awaddr  = '0;
    araddr  = '0;
    wdata   = '0;
    wstrb   = '0;
    busy         = 1'b1;
    active_bank  = 1'b0;
    set_complete = 1'b1;
    rx_overflow  = 1'b0;
    drop_count   = 16'h1234;
    cut_count    = 16'hFFFF;
    stray_count  = 16'h0007;
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    #(0.1);
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    model_reset();
    repeat (10) @(posedge cfg_clk);
    #(0.3);
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;

    // Access right after release
    axi_read(12'h000);

    // Reset values and unmapped addresses
    read_all();
    check_outputs();

    // Every writable register, random data and strobes
    for (int round = 0; round < 200; round++) begin
      address = 12'($urandom_range(0, 17) * 4);
      if ($urandom_range(0, 9) == 0) begin
        address = 12'($urandom_range(0, 4095));
      end
      axi_write(address, $urandom(), 4'($urandom_range(0, 15)));
      axi_read(address);
      if ($urandom_range(0, 3) == 0) begin
        axi_read(12'($urandom_range(0, 'h44)));
      end
    end
    check_outputs();

    // Status comes straight from the core
    busy         = 1'b0;
    active_bank  = 1'b1;
    set_complete = 1'b0;
    rx_overflow  = 1'b1;
    drop_count   = 16'hBEEF;
    cut_count    = 16'h0001;
    stray_count  = 16'h8000;
    for (int status_address = 'h30; status_address <= 'h3C; status_address += 4) begin
      axi_read(12'(status_address));
    end

    // Read and write of one address in one cycle: the read gets the old value
    for (int round = 0; round < 20; round++) begin
      int cycles;
      address = 12'h00C + 12'($urandom_range(0, 1) * 4);
      @(negedge cfg_clk);
      awaddr  = address;
      wdata   = $urandom();
      wstrb   = 4'hF;
      araddr  = address;
      awvalid = 1'b1;
      wvalid  = 1'b1;
      arvalid = 1'b1;
      bready  = 1'b1;
      rready  = 1'b1;
      cycles  = 0;
      @(negedge cfg_clk);
      while (!(awready && arready) && (cycles < 10)) begin
        @(negedge cfg_clk);
        cycles = cycles + 1;
      end
      if (cycles >= 10) begin
        $display("regs_tb: write and read not accepted together");
        errors = errors + 1;
      end
      @(negedge cfg_clk);
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
    end
    check_all_answered();

    // A response held back by bready blocks the next write
    @(negedge cfg_clk);
    awaddr  = 12'h010;
    wdata   = 32'h0BAD0BAD;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b0;
    repeat (12) @(negedge cfg_clk);
    if (writes_accepted == 0 || !bvalid) begin
      $display("regs_tb: held response not seen");
      errors = errors + 1;
    end
    bready = 1'b1;
    repeat (3) @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    check_all_answered();
    axi_read(12'h010);

    // core_rst_n alone: handshakes stop, registers and responses stay
    $display("regs_tb: core resets at %0t", $time);
    for (int phase = 0; phase < 10; phase++) begin
      offer_around_reset(0, 3 + phase, 0.15 + 0.17 * phase);
    end
    check_all_answered();
    check_outputs();
    axi_write(12'h00C, 32'h13572468, 4'hF);
    read_all();

    // cfg_rst_n alone: registers to reset values, transfers in flight lost
    $display("regs_tb: cfg resets at %0t", $time);
    for (int phase = 0; phase < 10; phase++) begin
      offer_around_reset(1, 3 + phase, 0.15 + 0.17 * phase);
      check_outputs();
    end
    check_all_answered();
    read_all();
    check_outputs();

    // Both resets together while a write is offered
    @(negedge cfg_clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    awaddr  = 12'h008;
    wdata   = 32'h0000ABCD;
    wstrb   = 4'hF;
    bready  = 1'b1;
    #(0.3);
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    axi_write(12'h008, 32'h00001111, 4'h1);
    read_all();
    check_outputs();
    check_all_answered();

    $display("regs_tb: %0d writes and %0d reads accepted", writes_accepted, reads_accepted);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1000000);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
