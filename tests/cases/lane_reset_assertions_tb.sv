// Lane reset handshake of one receive lane, with rx_fclk stopped and restarted, and the order of
// beats through its holding queue
`timescale 1ns / 1ps

module lane_reset_assertions_tb;
  localparam real CORE_PERIOD = 1.0667;
  localparam real RX_PERIOD = 1.0;
  localparam int READY_BOUND = 40;
  localparam int RESTART_DELAYS = 16;
  localparam real FLOP_DELAY = 0.05;

  logic core_clk = 0;
  logic rx_fclk = 0;
  bit rx_running = 1;
  logic lane_reset_n = 1;
  logic ready;
  logic head_valid;
  logic [79:0] head_word;
  logic overflow;
  logic rx_valid = 0;
  logic [63:0] rx_data = '0;
  logic pop = 0;

  ctb_rx_lane u_lane (
    .rx_fclk(rx_fclk),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_check(8'h0),
    .rx_side(8'h0),
    .core_clk(core_clk),
    .lane_reset_n(lane_reset_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .ready(ready),
    .head_valid(head_valid),
    .head_word(head_word),
    .pop(pop),
    .overflow(overflow)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // A stopped rx_fclk ends its last period low, and a restart gives its first rising edge half a
  // period later
  always begin
    if (rx_running) begin
      #(RX_PERIOD / 2) rx_fclk = 1;
      #(RX_PERIOD / 2) rx_fclk = 0;
    end else begin
      @(rx_running);
    end
  end

  int errors = 0;
  int handshakes = 0;
  int slowest = 0;

  // Lane reset as the link controller drives it, from a core_clk flop. It changes a clock-to-output
  // delay after the edge, because a change in the edge's own time step raced the read half's
  // asynchronous clear in Verilator, which then let the read half out of reset for one cycle.
  task automatic lane_reset(int cycles);
    @(posedge core_clk);
    #(FLOP_DELAY) lane_reset_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(FLOP_DELAY) lane_reset_n = 1'b1;
  endtask

  // Holding queue: pops of the queue while it holds two beats, which move its second beat forward,
  // and overflow pulses
  int hold_shifts = 0;
  int overflows = 0;

  always @(posedge rx_fclk) begin
    if (u_lane.write_rst_n && u_lane.hold_pop && u_lane.held == 2) begin
      hold_shifts++;
    end
  end

  always @(posedge core_clk) begin
    if (overflow) begin
      overflows++;
    end
  end

  // Beats sent back to back with nothing popped, until the holding queue is about to hold two, so
  // that none is dropped; then every beat is popped and must come out once and in order
  task automatic hold_order(int round);
    int sent = 0;
    int received = 0;
    int waited = 0;
    @(negedge rx_fclk);
    while (sent < 16 && !(u_lane.held == 2 || (u_lane.held == 1 && u_lane.capture_valid))) begin
      rx_valid = 1;
      rx_data = {32'(round), 32'(sent)};
      sent++;
      @(negedge rx_fclk);
    end
    rx_valid = 0;
    repeat (8) @(posedge core_clk);
    while (received < sent && waited < 200) begin
      @(posedge core_clk);
      waited++;
      if (u_lane.head_valid && pop) begin
        if (u_lane.head_word[63:0] !== {32'(round), 32'(received)}) begin
          $display("FAIL hold order, round %0d: beat %0d came out as %0d of round %0d", round, received,
                   u_lane.head_word[31:0], u_lane.head_word[63:32]);
          errors++;
          pop = 0;
          return;
        end
        received++;
      end
      #(FLOP_DELAY) pop = u_lane.head_valid && received < sent && ($urandom_range(0, 2) != 0);
    end
    #(FLOP_DELAY) pop = 0;
    if (received != sent) begin
      $display("FAIL hold order, round %0d: %0d of %0d beats came out", round, received, sent);
      errors++;
    end
    repeat (8) @(posedge core_clk);
    if (u_lane.head_valid) begin
      $display("FAIL hold order, round %0d: a beat came out after the %0d sent", round, sent);
      errors++;
    end
  endtask

  task automatic stop_clock();
    rx_running = 0;
    #(RX_PERIOD);
  endtask

  task automatic expect_ready(string what);
    int cycles = 0;
    while (!ready && cycles <= READY_BOUND) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!ready) begin
      $display("FAIL %s: ready still low %0d core cycles after the release and the clock", what, READY_BOUND);
      errors++;
    end else begin
      handshakes++;
      slowest = cycles > slowest ? cycles : slowest;
    end
  endtask

  task automatic expect_down(string what, int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      if (ready) begin
        $display("FAIL %s: ready rose while rx_fclk was stopped", what);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "handshakes";
    end

    // First reset, held as long as a core reset
    repeat (2) @(posedge core_clk);
    lane_reset(12);
    expect_ready("first reset");

    if (name == "handshakes") begin
      // Clock running, at several phases of rx_fclk against core_clk
      for (int i = 0; i < 4; i++) begin
        repeat (3 + i) @(posedge core_clk);
        lane_reset(2);
        expect_ready($sformatf("reset %0d with the clock running", i));
      end

      // Clock stopped through the reset and restarted at each of 16 delays within a core period
      for (int i = 0; i < RESTART_DELAYS; i++) begin
        repeat (4) @(posedge core_clk);
        stop_clock();
        lane_reset(2);
        expect_down($sformatf("restart delay %0d", i), 8);
        #(CORE_PERIOD * i / RESTART_DELAYS);
        rx_running = 1;
        expect_ready($sformatf("restart delay %0d", i));
      end

      // A second reset during the handshake, one to six cycles after the first release
      for (int i = 1; i <= 6; i++) begin
        repeat (4) @(posedge core_clk);
        lane_reset(2);
        repeat (i - 1) @(posedge core_clk);
        lane_reset(2);
        expect_ready($sformatf("second reset %0d cycles into the handshake", i));
      end

      // The clock stops during the handshake, and a reset comes before the restart
      for (int i = 1; i <= 6; i++) begin
        repeat (4) @(posedge core_clk);
        lane_reset(2);
        repeat (i - 1) @(posedge core_clk);
        stop_clock();
        repeat (4) @(posedge core_clk);
        lane_reset(2);
        expect_down($sformatf("clock stop %0d cycles into the handshake", i), 8);
        rx_running = 1;
        expect_ready($sformatf("clock stop %0d cycles into the handshake", i));
      end
    end else if (name == "hold_order") begin
      // Eight rounds, each starting at another phase of rx_fclk against core_clk
      for (int round = 0; round < 8; round++) begin
        repeat (3 + round) @(posedge core_clk);
        hold_order(round);
      end
      if (overflows != 0) begin
        $display("FAIL hold order: %0d overflows, where no beat may be dropped", overflows);
        errors++;
      end
      if (hold_shifts == 0) begin
        $display("FAIL hold order: the holding queue never moved its second beat forward");
        errors++;
      end
      $display("hold order: %0d pops of a full holding queue", hold_shifts);
    end else if (name == "merged_resets") begin
      // A long reset, released for one core cycle and asserted again, so that the read half stays
      // in reset through both and keeps the first one's reset_seen
      for (int i = 0; i < 4; i++) begin
        repeat (4 + i) @(posedge core_clk);
        lane_reset(8);
        lane_reset(2);
        expect_ready($sformatf("merged resets %0d", i));
      end
    end else begin
      $display("FAIL: no case %s", name);
      errors++;
    end

    $display("%0d handshakes, the slowest in %0d core cycles", handshakes, slowest);
    if (errors == 0) begin
      $display("LANE RESET CASE PASS");
    end
    $finish;
  end

endmodule
