// ============================================================================
// csu_tb_reference.sv : bit-exact reference arithmetic for the testbench
// ============================================================================

package csu_tb_reference;

  // Functions other than the small ones at the top carry the no_inline_task
  // pragma, so that the 64 calls of the stencil loop stay calls and the C++
  // build stays short.

  // ==========================================================================
  // Configuration set
  // ==========================================================================

  typedef struct packed {
    logic [4:0]  kx;
    logic [4:0]  ky;
    logic [3:0]  kz;
    logic [31:0] h00;
    logic [31:0] h01;
    logic [31:0] h02;
    logic [31:0] h11;
    logic [31:0] h12;
    logic [31:0] h22;
  } config_set_t;

  localparam logic [31:0] ONE_30 = 32'h4000_0000;

  function automatic config_set_t reset_set();
    config_set_t set;
    set.kx  = 5'd16;
    set.ky  = 5'd16;
    set.kz  = 4'd8;
    set.h00 = ONE_30;
    set.h01 = 32'h0;
    set.h02 = 32'h0;
    set.h11 = ONE_30;
    set.h12 = 32'h0;
    set.h22 = ONE_30;
    return set;
  endfunction

  function automatic logic [31:0] grid_word(config_set_t set);
    return {12'h0, set.kz, 3'h0, set.ky, 3'h0, set.kx};
  endfunction

  function automatic string set_text(config_set_t set);
    return $sformatf("%0dx%0dx%0d H %08h %08h %08h %08h %08h %08h",
                     set.kx, set.ky, set.kz, set.h00, set.h01, set.h02,
                     set.h11, set.h12, set.h22);
  endfunction

  // ==========================================================================
  // Rounding
  // ==========================================================================

  function automatic longint rnd16(longint value);
    /* verilator no_inline_task */
    return (value + 64'sd32768) >>> 16;
  endfunction

  function automatic longint div6(longint value);
    /* verilator no_inline_task */
    return (value + 3) / 6;
  endfunction

  // ==========================================================================
  // Transform and index
  // ==========================================================================

  // Products and sums wrap at 64 bits, which leaves bits 49:18 exact.
  function automatic logic [31:0] fraction(logic [31:0] h0, logic [31:0] c0,
                                           logic [31:0] h1, logic [31:0] c1,
                                           logic [31:0] h2, logic [31:0] c2);
    /* verilator no_inline_task */
    logic [63:0] sum;
    sum = 64'(longint'($signed(h0)) * longint'($signed(c0)))
        + 64'(longint'($signed(h1)) * longint'($signed(c1)))
        + 64'(longint'($signed(h2)) * longint'($signed(c2)));
    return sum[49:18];
  endfunction

  function automatic int grid_index(logic [31:0] frac, int k);
    /* verilator no_inline_task */
    logic [36:0] scaled;
    scaled = 37'(frac) * 37'(k);
    return int'(scaled[35:32]);
  endfunction

  function automatic int weight_fraction(logic [31:0] frac, int k);
    /* verilator no_inline_task */
    logic [36:0] scaled;
    scaled = 37'(frac) * 37'(k);
    return int'(scaled[31:16]);
  endfunction

  // ==========================================================================
  // B-spline weights
  // ==========================================================================

  // Weight i sits in bits 16i+15:16i.
  function automatic logic [63:0] spline_weights(int w);
    /* verilator no_inline_task */
    longint v;
    longint w2;
    longint w3;
    longint v2;
    longint v3;
    longint weight0;
    longint weight1;
    longint weight2;
    longint weight3;

    v  = 65536 - longint'(w);
    w2 = rnd16(longint'(w) * longint'(w));
    w3 = rnd16(w2 * longint'(w));
    v2 = rnd16(v * v);
    v3 = rnd16(v2 * v);

    weight0 = div6(v3);
    weight3 = div6(w3);
    weight2 = div6(65536 + 3 * longint'(w) + 3 * w2 - 3 * w3);
    weight1 = 65536 - weight0 - weight2 - weight3;

    return {weight3[15:0], weight2[15:0], weight1[15:0], weight0[15:0]};
  endfunction

  function automatic int stencil_index(int m, int offset, int k);
    /* verilator no_inline_task */
    int index;
    index = m - 3 + offset;
    if (index < 0)
      index = index + k;
    return index;
  endfunction

  // ==========================================================================
  // Point values
  // ==========================================================================

  function automatic logic [31:0] point_value(logic [31:0] q, int weight_x,
                                              int weight_y, int weight_z);
    /* verilator no_inline_task */
    longint wxy;
    longint qz;
    longint product;
    wxy     = rnd16(longint'(weight_x) * longint'(weight_y));
    qz      = rnd16(longint'($signed(q)) * longint'(weight_z));
    product = rnd16(qz * wxy);
    return product[31:0];
  endfunction

  // ==========================================================================
  // Rounding ties
  // ==========================================================================

  // Smallest x >= 0 with x w = r modulo 2^16, or -1 if there is none. Every
  // x + n period is a solution as well.
  function automatic longint solve_modulo16(longint w, longint r, output longint period);
    /* verilator no_inline_task */
    int     shift;
    longint odd;
    longint inverse;
    w      = w & 65535;
    r      = r & 65535;
    period = 65536;
    if (w == 0)
      return (r == 0) ? 0 : -1;
    shift = 0;
    while (((w >> shift) & 1) == 0)
      shift++;
    if ((r & ((longint'(1) << shift) - 1)) != 0)
      return -1;
    odd     = w >> shift;
    inverse = odd;
    for (int step = 0; step < 4; step++)
      inverse = (inverse * (2 - odd * inverse)) & 65535;
    period = longint'(65536) >> shift;
    return ((r >> shift) * inverse) & (period - 1);
  endfunction

  // W3 rises from 0 to 10922 and W2 from 10923 to 43691 as w rises, and
  // neither skips a value. Returns the w at which weight "index" (2 or 3)
  // equals value, or -1.
  function automatic int weight_fraction_for(int index, longint value);
    /* verilator no_inline_task */
    int          low;
    int          high;
    int          middle;
    logic [63:0] weights;
    low  = 0;
    high = 65535;
    while (low < high) begin
      middle  = (low + high) / 2;
      weights = spline_weights(middle);
      if (longint'(weights[16*index +: 16]) < value)
        low = middle + 1;
      else
        high = middle;
    end
    weights = spline_weights(low);
    return (longint'(weights[16*index +: 16]) == value) ? low : -1;
  endfunction

  function automatic longint floor_divide(longint numerator, longint denominator);
    /* verilator no_inline_task */
    if (numerator >= 0)
      return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  // ==========================================================================
  // Issue cycles and conflicts
  // ==========================================================================

  // True when the offset pair of group half "high" wraps an odd dimension.
  function automatic bit pair_wraps(int m, int high, int k);
    /* verilator no_inline_task */
    int first;
    int second;
    first  = stencil_index(m, 2 * high, k);
    second = stencil_index(m, 2 * high + 1, k);
    return (k % 2 == 1) && (first == k - 1) && (second == 0);
  endfunction

  function automatic int group_cycles(int lanes, int wraps);
    /* verilator no_inline_task */
    int cycles;
    cycles = 1 << wraps;
    if (lanes == 4 && cycles < 2)
      cycles = 2;
    return cycles;
  endfunction

  function automatic int atom_cycles(int lanes, int mx, int my, int mz,
                                     int kx, int ky, int kz);
    /* verilator no_inline_task */
    int total;
    int wraps;
    total = 0;
    for (int group = 0; group < 8; group++) begin
      wraps = int'(pair_wraps(mx, group & 1, kx))
            + int'(pair_wraps(my, (group >> 1) & 1, ky))
            + int'(pair_wraps(mz, (group >> 2) & 1, kz));
      total += group_cycles(lanes, wraps);
    end
    return total;
  endfunction

  function automatic int atom_conflicts(int lanes, int mx, int my, int mz,
                                        int kx, int ky, int kz);
    /* verilator no_inline_task */
    return atom_cycles(lanes, mx, my, mz, kx, ky, kz) - 8 * (lanes == 4 ? 2 : 1);
  endfunction

  // ==========================================================================
  // Atom word and readout geometry
  // ==========================================================================

  function automatic logic [127:0] atom_word(logic [31:0] x, logic [31:0] y,
                                             logic [31:0] z, logic [31:0] q);
    /* verilator no_inline_task */
    return {q, z, y, x};
  endfunction

  function automatic int beat_count(config_set_t set);
    /* verilator no_inline_task */
    return ((int'(set.kx) + 1) / 2) * ((int'(set.ky) + 1) / 2) * ((int'(set.kz) + 1) / 2);
  endfunction

  // Coordinate with 20 fraction bits that lands on grid index m with
  // weight fraction w under a unit box coefficient.
  function automatic logic [31:0] unit_coordinate(int m, int w, int k, int whole);
    /* verilator no_inline_task */
    longint target;
    longint coordinate;
    target     = (longint'(m) << 16) + longint'(w);
    coordinate = (target * 16 + longint'(k) - 1) / longint'(k);
    return 32'(coordinate) + (32'(whole) << 20);
  endfunction

endpackage
