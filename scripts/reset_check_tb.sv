// Four-state reset check of rushlight_ctb, for the RTL and for the final netlist
`timescale 1ns / 1ps

module reset_check_tb;
  import ctb_pkg::*;

  // Resets are held for 8 reg_clk cycles (75 core cycles), and the outputs are watched from the fourth
  // reg_clk cycle, when every domain reset has acted, to 1000 core cycles after the release
  localparam int HOLD_REG_CYCLES = 8;
  localparam int WATCH_FROM_REG_CYCLES = 4;
  localparam int AFTER_CORE_CYCLES = 1000;

  // Clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rx_fclk0 = 1'b0;
  logic rx_fclk1 = 1'b0;
  logic rx_fclk2 = 1'b0;
  logic rx_fclk3 = 1'b0;

  always #0.533 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;
  initial forever #0.5 rx_fclk0 = ~rx_fclk0;
  initial #0.125 forever #0.5 rx_fclk1 = ~rx_fclk1;
  initial #0.25 forever #0.5 rx_fclk2 = ~rx_fclk2;
  initial #0.375 forever #0.5 rx_fclk3 = ~rx_fclk3;

  // Resets
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Idle inputs
  logic chi_rxreq_flitv = 1'b0;
  logic [REQ_FLIT_W-1:0] chi_rxreq_flit = '0;
  logic chi_rxrsp_flitv = 1'b0;
  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit = '0;
  logic chi_rxdat_flitv = 1'b0;
  logic [DAT_FLIT_W-1:0] chi_rxdat_flit = '0;
  logic chi_txrsp_lcrdv = 1'b0;
  logic chi_txsnp_lcrdv = 1'b0;
  logic chi_txdat_lcrdv = 1'b0;
  logic rx_valid0 = 1'b0;
  logic rx_valid1 = 1'b0;
  logic rx_valid2 = 1'b0;
  logic rx_valid3 = 1'b0;
  logic [63:0] rx_data0 = '0;
  logic [63:0] rx_data1 = '0;
  logic [63:0] rx_data2 = '0;
  logic [63:0] rx_data3 = '0;
  logic [7:0] rx_check0 = '0;
  logic [7:0] rx_check1 = '0;
  logic [7:0] rx_check2 = '0;
  logic [7:0] rx_check3 = '0;
  logic [7:0] rx_side0 = '0;
  logic [7:0] rx_side1 = '0;
  logic [7:0] rx_side2 = '0;
  logic [7:0] rx_side3 = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs
  wire chi_rxreq_lcrdv;
  wire chi_rxrsp_lcrdv;
  wire chi_rxdat_lcrdv;
  wire chi_txrsp_flitv;
  wire [RSP_FLIT_W-1:0] chi_txrsp_flit;
  wire chi_txsnp_flitv;
  wire [SNP_FLIT_W-1:0] chi_txsnp_flit;
  wire chi_txdat_flitv;
  wire [DAT_FLIT_W-1:0] chi_txdat_flit;
  wire tx_fclk0;
  wire tx_fclk1;
  wire tx_fclk2;
  wire tx_fclk3;
  wire tx_valid0;
  wire tx_valid1;
  wire tx_valid2;
  wire tx_valid3;
  wire [63:0] tx_data0;
  wire [63:0] tx_data1;
  wire [63:0] tx_data2;
  wire [63:0] tx_data3;
  wire [7:0] tx_check0;
  wire [7:0] tx_check1;
  wire [7:0] tx_check2;
  wire [7:0] tx_check3;
  wire [7:0] tx_side0;
  wire [7:0] tx_side1;
  wire [7:0] tx_side2;
  wire [7:0] tx_side3;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [SCAN_CHAINS-1:0] scan_out;

`ifdef TRACKER_ENTRIES
  rushlight_ctb #(.TRACKER_ENTRIES(`TRACKER_ENTRIES)) dut (.*);
`else
  rushlight_ctb dut (.*);
`endif

  // Control outputs: the CHI credits and flit valids, the lane valids and forwarded clocks, the register
  // acknowledge and the scan outputs, which must also be low. The design has no flitpend or link-active
  // pins. Data buses count only while their valid is high.
  localparam int PORTS = 16;
  localparam string NAME [PORTS] = '{
    "chi_rxreq_lcrdv", "chi_rxrsp_lcrdv", "chi_rxdat_lcrdv",
    "chi_txrsp_flitv", "chi_txsnp_flitv", "chi_txdat_flitv",
    "tx_valid0", "tx_valid1", "tx_valid2", "tx_valid3",
    "tx_fclk0", "tx_fclk1", "tx_fclk2", "tx_fclk3",
    "reg_ack", "scan_out"
  };

  logic [PORTS-1:0] control;
  assign control = {
    |scan_out,
    reg_ack,
    tx_fclk3, tx_fclk2, tx_fclk1, tx_fclk0,
    tx_valid3, tx_valid2, tx_valid1, tx_valid0,
    chi_txdat_flitv, chi_txsnp_flitv, chi_txrsp_flitv,
    chi_rxdat_lcrdv, chi_rxrsp_lcrdv, chi_rxreq_lcrdv
  };

  // Data qualified by a valid: each bus with its valid
  localparam int BUSES = 8;
  localparam string BUS [BUSES] = '{
    "chi_txrsp_flit", "chi_txsnp_flit", "chi_txdat_flit",
    "tx_data/check/side0", "tx_data/check/side1", "tx_data/check/side2", "tx_data/check/side3",
    "reg_rdata"
  };

  logic [BUSES-1:0] bus_valid;
  logic [BUSES-1:0] bus_unknown;
  assign bus_valid = {reg_ack, tx_valid3, tx_valid2, tx_valid1, tx_valid0,
                      chi_txdat_flitv, chi_txsnp_flitv, chi_txrsp_flitv};
  assign bus_unknown = {
    $isunknown(reg_rdata),
    $isunknown({tx_data3, tx_check3, tx_side3}), $isunknown({tx_data2, tx_check2, tx_side2}),
    $isunknown({tx_data1, tx_check1, tx_side1}), $isunknown({tx_data0, tx_check0, tx_side0}),
    $isunknown(chi_txdat_flit), $isunknown(chi_txsnp_flit), $isunknown(chi_txrsp_flit)
  };

  function automatic string pad(input string text);
    string padded = text;
    while (padded.len() < 22) padded = {padded, " "};
    return padded;
  endfunction

  // Samples halfway between core_clk edges, so twice a core cycle
  bit watching = 1'b0;
  int samples = 0;
  int high [PORTS];
  int scan_high = 0;
  int unknown [PORTS];
  realtime first_unknown [PORTS];
  int bus_unknown_count [BUSES];
  realtime bus_first_unknown [BUSES];

  always @(core_clk) begin
    #0.266;
    if (watching) begin
      samples++;
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(control[port])) begin
          if (unknown[port] == 0) begin
            first_unknown[port] = $realtime;
            $error("%s is unknown at %0.3f ns", NAME[port], $realtime);
          end
          unknown[port]++;
        end else if (control[port]) begin
          high[port]++;
        end
      end
      if (!$isunknown(scan_out) && scan_out != '0) begin
        if (scan_high == 0) $error("scan_out is %h in functional mode at %0.3f ns", scan_out, $realtime);
        scan_high++;
      end
      for (int bus = 0; bus < BUSES; bus++) begin
        if (bus_valid[bus] === 1'b1 && bus_unknown[bus]) begin
          if (bus_unknown_count[bus] == 0) begin
            bus_first_unknown[bus] = $realtime;
            $error("%s is unknown while its valid is high at %0.3f ns", BUS[bus], $realtime);
          end
          bus_unknown_count[bus]++;
        end
      end
    end
  end

  initial begin
    int failures;
    realtime release_time;

    // Every reset falls just after time 0, so that each synchronizer sees the edge, and is held
    #0.2;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (WATCH_FROM_REG_CYCLES) @(posedge reg_clk);
    watching = 1'b1;
    repeat (HOLD_REG_CYCLES - WATCH_FROM_REG_CYCLES) @(posedge reg_clk);

    // Release between edges, then run with every input idle
    #0.3;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_time = $realtime;
    repeat (AFTER_CORE_CYCLES) @(posedge core_clk);
    #0.3;
    watching = 1'b0;

    // Summary
    failures = 0;
    $display("Resets released at %0.3f ns, outputs watched in %0d samples to %0.3f ns", release_time, samples,
             $realtime);
    $display("output                  samples high  samples unknown  first unknown (ns)");
    for (int port = 0; port < PORTS; port++) begin
      $display("%s  %12d  %15d  %s", pad(NAME[port]), high[port], unknown[port],
               unknown[port] ? $sformatf("%0.3f", first_unknown[port]) : "-");
      failures += unknown[port] != 0;
    end
    failures += scan_high != 0;
    for (int bus = 0; bus < BUSES; bus++) begin
      if (bus_unknown_count[bus]) begin
        $display("%s  unknown in %0d samples while valid, first at %0.3f ns", pad(BUS[bus]), bus_unknown_count[bus],
                 bus_first_unknown[bus]);
        failures++;
      end
    end
    if (failures == 0) $display("RESET CHECK PASS");
    else $display("RESET CHECK FAIL: %0d output%s unknown or high", failures, failures == 1 ? "" : "s");
    $finish;
  end

endmodule
