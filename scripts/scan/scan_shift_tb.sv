// ============================================================================
// scan_shift_tb.sv : shift bench that records every scan_out bit
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  logic                      shift_clock;
  logic [`SCAN_CHAINS-1:0]   scan_in;
  wire  [`SCAN_CHAINS-1:0]   scan_out;
  logic [`SCAN_CHAINS-1:0]   pattern;

  string  pattern_path;
  string  record_path;
  integer pattern_file;
  integer record_file;
  integer cycles;

  `include "scan_shift_dut.svh"

  // Shift at 100 MHz
  // scan_in changes on the falling edge and scan_out is read 1 ns before
  // the rising edge, so the record of cycle t holds the state after t edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("record=%s", record_path))
      $fatal(1, "SHIFT FAIL: +pattern= and +record= are needed");
    pattern_file = $fopen(pattern_path, "r");
    record_file  = $fopen(record_path, "w");
    if (pattern_file == 0 || record_file == 0)
      $fatal(1, "SHIFT FAIL: cannot open %s or %s", pattern_path, record_path);

    shift_clock = 1'b0;
    scan_in     = '0;
    cycles      = 0;
    while ($fscanf(pattern_file, "%b\n", pattern) == 1) begin
      scan_in = pattern;
      #4;
      $fwrite(record_file, "%b\n", scan_out);
      #1;
      shift_clock = 1'b1;
      #5;
      shift_clock = 1'b0;
      cycles = cycles + 1;
    end

    $fclose(pattern_file);
    $fclose(record_file);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
