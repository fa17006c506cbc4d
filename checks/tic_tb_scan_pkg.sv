`timescale 1ns/1ps

// Shift enable for the SRAM models in the checks' own simulations.
package tic_tb_scan_pkg;
  // Low from the start, as the benches' own scan_en, which they declare low
  // and so never announce with an event. The models check only a known 1.
  logic scan_en = 1'b0;
endpackage
