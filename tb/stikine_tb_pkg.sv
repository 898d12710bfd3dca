`timescale 1ns/1ps
// Register map, coding and channel helpers of the top-level testbench
package stikine_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_RATE = 12'h008;
  localparam logic [11:0] REG_PAYLOAD_LEN = 12'h00C;
  localparam logic [11:0] REG_PAYLOAD_DELAY = 12'h010;
  localparam logic [11:0] REG_SCRAMBLE_SEED = 12'h014;
  localparam logic [11:0] REG_AGC = 12'h018;
  localparam logic [11:0] REG_DFE = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ERRORS = 12'h024;
  localparam logic [11:0] REG_PACKETS = 12'h028;
  localparam logic [11:0] REG_CIR_PEAK = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h5354_0100;

  // STATUS and ERRORS bits
  localparam int ST_BUSY = 0;
  localparam int ST_RATE_BPRF = 1;
  localparam int ST_SWITCHING = 2;
  localparam int ST_CFG_VALID = 3;
  localparam int ST_PICKER_DONE = 4;

  localparam int ER_DELAY_SHORT = 0;
  localparam int ER_START_REJECTED = 1;
  localparam int ER_CIR_DROPPED = 2;
  localparam int ER_OVERFLOW = 3;
  localparam int ER_RESET_ABORT = 4;

  // Longest picker run
  localparam int PICKER_CHIPS = 3360;
  localparam int PICKER_CYCLES = 560;

  // Latency limit in core cycles, from the last chip at the pins to its soft value
  localparam int LATENCY_HPRF = 12;
  localparam int LATENCY_BPRF = 13;

  // Bytes handed to the payload FIFO together (one traceback block)
  localparam int BLOCK_BYTES = 32;

  // A release this close to a pclk edge may or may not count that edge
  localparam real RECOVERY_NS = 0.5;

  // Longest rate switch, from the RATE write to STATUS showing it done, and longest wait for CFG_VALID after a reset
  localparam real SWITCH_NS = 2000.0;
  localparam real CFG_VALID_NS = 2000.0;

  // Longest time from a packet's last chip at the pins to its last byte on the stream, with pl_ready high
  localparam real LAST_BYTE_HPRF_NS = 25000.0;
  localparam real LAST_BYTE_BPRF_NS = 50000.0;

  // Expected stream outcome of a packet
  typedef enum int {
    PKT_EXACT,
    PKT_OVERFLOW,
    PKT_RF_RESET,
    PKT_APB_RESET
  } packet_kind_t;

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      REG_ID: return ID_VALUE;
      REG_PAYLOAD_LEN: return 32'd16;
      REG_PAYLOAD_DELAY: return 32'd4096;
      REG_SCRAMBLE_SEED: return 32'h0001;
      REG_AGC: return 32'h0000_1880;
      REG_DFE: return 32'h0000_0441;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input logic [11:0] addr);
    case (addr)
      REG_CTRL: return 32'h1;
      REG_RATE: return 32'h1;
      REG_PAYLOAD_LEN: return 32'h3FF;
      REG_PAYLOAD_DELAY: return 32'h3FFFF;
      REG_SCRAMBLE_SEED: return 32'h7FFF;
      REG_AGC: return 32'hFFFF;
      REG_DFE: return 32'hFF1;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config(input logic [11:0] addr);
    return addr inside {REG_CTRL, REG_RATE, REG_PAYLOAD_LEN, REG_PAYLOAD_DELAY, REG_SCRAMBLE_SEED, REG_AGC, REG_DFE};
  endfunction

  function automatic bit in_map(input logic [11:0] addr);
    return (addr[1:0] == 2'b00) && (addr <= REG_CIR_PEAK);
  endfunction

  // Scrambler, x^15 + x^14 + 1
  function automatic bit scramble_step(inout logic [14:0] state);
    bit z;
    z = state[14] ^ state[13];
    state = {state[13:0], z};
    return z;
  endfunction

  function automatic int sat4(input int value);
    if (value > 7)
      return 7;
    if (value < -8)
      return -8;
    return value;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Span start from the peak tap
  function automatic int span_start(input int peak);
    int start;
    start = peak - 8;
    if (start < 0)
      start = 0;
    if (start > 992)
      start = 992;
    return start & ~1;
  endfunction

endpackage
