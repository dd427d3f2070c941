`timescale 1ns / 1ps

package cvo_tb_pkg;

  // FEATURE PATTERNS
  localparam int RANDOM   = 0;
  localparam int MOTION   = 1;
  localparam int TIES     = 2;
  localparam int SMALL    = 3;
  localparam int EXTREME  = 4;
  localparam int INDEX    = 5;
  localparam int NEGATIVE = 6;

  localparam int STRIPE_COLS = 58;

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                      input logic [31:0] d, input logic [31:0] e);
    logic [31:0] h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA77 + c * 32'hC2B2AE3D + d * 32'h27D4EB2F + e * 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int signed8(input logic [31:0] h);
    return int'($signed(h[7:0]));
  endfunction

  function automatic int saturate8(input int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  // Must stay the same as features() in the case generator
  function automatic int feature(input int pattern, input int seed, input int number, input int frame,
                                 input int y, input int x, input int c);
    int tag;
    logic [31:0] h;
    int move_x;
    int move_y;
    int block;
    tag = 2 * number + frame;
    case (pattern)
      MOTION: begin
        if (frame == 0) return signed8(mix(seed, tag, y, x, c));
        h = mix(seed, tag, y >> 2, x >> 4, 32);
        move_x = int'(h % 7) - 3;
        move_y = int'((h >> 8) % 7) - 3;
        return saturate8(signed8(mix(seed, tag - 1, y - move_y, x - move_x, c))
                         + int'(mix(seed, tag, y, x, c) & 3) - 1);
      end
      TIES: begin
        if (frame == 0) return signed8(mix(seed, tag, y, x, c));
        return signed8(mix(seed, tag, y >> 2, x >> 2, c));
      end
      SMALL: begin
        return int'((mix(seed, tag, y, x, c) >> (2 * frame)) & 3) - 1;
      end
      EXTREME: begin
        h = mix(seed, tag, y >> 3, x >> 4, 33);
        block = (frame == 0) ? int'(h & 1) : int'(h % 3);
        if (frame == 0 && block == 1) return -128;
        if (frame == 1 && block == 0) return -128;
        if (frame == 1 && block == 1) return 127;
        return mix(seed, tag, y, x, c) & 1 ? 127 : -128;
      end
      INDEX: begin
        if (frame == 0) return (c < 2) ? 1 : 0;
        if (c == 0) return 100 - (x & 63) - 2 * (y & 15);
        if (c == 1) return (mix(seed, tag, y, x, 34) % 23 == 0) ? 120 : 0;
        return signed8(mix(seed, tag, y, x, c));
      end
      NEGATIVE: begin
        return (frame == 0) ? int'(mix(seed, tag, y, x, c) & 127) : -int'(mix(seed, tag, y, x, c) & 127);
      end
      default: return signed8(mix(seed, tag, y, x, c));
    endcase
  endfunction

  function automatic logic [255:0] beat_data(input int pattern, input int seed, input int number, input int frame,
                                             input int y, input int x);
    logic [255:0] data;
    for (int c = 0; c < 32; c++) begin
      data[8*c +: 8] = 8'(feature(pattern, seed, number, frame, y, x, c));
    end
    return data;
  endfunction

  function automatic int stripe_count(input int width);
    return (width + STRIPE_COLS - 1) / STRIPE_COLS;
  endfunction

  function automatic int row_first(input int width, input int stripe, input int frame);
    int first;
    first = STRIPE_COLS * stripe - (frame ? 3 : 0);
    return first < 0 ? 0 : first;
  endfunction

  function automatic int row_last(input int width, input int stripe, input int frame);
    int last;
    last = STRIPE_COLS * stripe + STRIPE_COLS - 1 + (frame ? 3 : 0);
    return last > width - 1 ? width - 1 : last;
  endfunction

  // Small xorshift generator, so that runs repeat on every simulator
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

endpackage
