// Overflow assertions of the CHI flit queue and the outbound credit count
// Expect queue_overflow: flit queue overflow
// Expect credit_overflow: link credit count overflow
`timescale 1ns / 1ps

module overflow_assertions_tb;
  logic clk = 0;
  logic rst_n = 1;

  // Inbound flit queue, as on the REQ channel
  logic push = 0;
  logic [7:0] push_data = '0;
  logic head_valid;
  logic head_ready = 0;
  logic [7:0] head_data;

  ctb_flit_queue #(
    .WIDTH(8),
    .DEPTH(8)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push(push),
    .push_data(push_data),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_data(head_data)
  );

  // Outbound channel with its credit count
  logic valid = 0;
  logic ready;
  logic [7:0] data = '0;
  logic flitv;
  logic [7:0] flit;
  logic lcrdv = 0;

  ctb_chi_tx_channel #(
    .WIDTH(8),
    .CREDITS(15)
  ) u_channel (
    .clk(clk),
    .rst_n(rst_n),
    .valid(valid),
    .ready(ready),
    .data(data),
    .flitv(flitv),
    .flit(flit),
    .lcrdv(lcrdv)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int sent = 0;

  always @(posedge clk) begin
    if (flitv) begin
      sent++;
    end
  end

  task automatic pop_expect(int count, int first);
    head_ready = 1;
    for (int i = 0; i < count; i++) begin
      if (!head_valid || head_data != 8'(first + i)) begin
        $display("QUEUE FAIL: pop %0d gives valid %b data %0d, expected %0d", i, head_valid, head_data, first + i);
        errors++;
      end
      @(negedge clk);
    end
    head_ready = 0;
  endtask

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "random_start";
    end

    // Before the first reset the domain reset may read released, as from a synchronizer that
    // started high, while flits and credits arrive every cycle
    push = 1;
    lcrdv = 1;
    repeat (20) @(negedge clk);
    push = 0;
    lcrdv = 0;

    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);
    sent = 0;

    if (name == "queue_overflow") begin
      // The head and seven ring entries, then one push too many
      for (int i = 0; i < 9; i++) begin
        push = 1;
        push_data = 8'(i);
        @(negedge clk);
      end
      push = 0;
    end else if (name == "credit_overflow") begin
      // Fifteen credits are the limit, the sixteenth overflows
      lcrdv = 1;
      repeat (16) @(negedge clk);
      lcrdv = 0;
    end else begin
      // Within the limits: a full queue drained in order, and all fifteen credits spent
      for (int i = 0; i < 8; i++) begin
        push = 1;
        push_data = 8'(i);
        @(negedge clk);
      end
      push = 0;
      pop_expect(8, 0);
      lcrdv = 1;
      repeat (15) @(negedge clk);
      lcrdv = 0;
      valid = 1;
      repeat (15) @(negedge clk);
      valid = 0;
      repeat (2) @(negedge clk);
      if (sent != 15 || ready) begin
        $display("CHANNEL FAIL: %0d flits sent against 15 credits, ready %b after them", sent, ready);
        errors++;
      end
    end

    repeat (4) @(negedge clk);
    if (name != "random_start") begin
      $display("%s driven, and its assertion did not stop the run", name);
    end else if (errors == 0) begin
      $display("ASSERTION CASE PASS");
    end
    $finish;
  end

endmodule
