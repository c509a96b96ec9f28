// Types shared by the units of the lane partition.
package lane_pkg;

  // POSE MARK CARRIED WITH EVERY LOOKUP
  typedef struct packed {
    logic [1:0] slot;
    logic       first;              // first lookup of its pose
    logic       last;               // last lookup of its pose
    logic       read;               // low for a token, which closes a pose without a grid read
  } pose_mark_t;

  // GRID LOOKUP AFTER ADDRESS FORMING
  typedef struct packed {
    logic [14:0] radius;
    pose_mark_t  mark;
    logic        odd_x;             // voxel index parity, selects the corner order
    logic        odd_y;
    logic        odd_z;
    logic [7:0]  fraction_x;
    logic [7:0]  fraction_y;
    logic [7:0]  fraction_z;
    logic [3:0]  x_even;            // class coordinate of the even and odd voxel on each axis
    logic [3:0]  x_odd;
    logic [3:0]  y_even;
    logic [3:0]  y_odd;
    logic [3:0]  z_even;
    logic [3:0]  z_odd;
  } lookup_t;

  // LOOKUP AFTER THE GRANT
  typedef struct packed {
    logic [14:0] radius;
    pose_mark_t  mark;
    logic        odd_x;
    logic        odd_y;
    logic        odd_z;
    logic [7:0]  fraction_x;
    logic [7:0]  fraction_y;
    logic [7:0]  fraction_z;
    logic        bank_even;         // bank bit of the classes of even z
    logic        bank_odd;
  } granted_t;

  // CARRY-SAVE ARITHMETIC
  // Rows are kept modulo 2^30, which holds every sum of the transform and the interpolator.
  typedef logic [29:0] row_t;

  function automatic row_t compress_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t compress_carry(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Nine rows to two in four levels of 3:2 compressors; returns {carry, sum}.
  function automatic logic [59:0] reduce_nine(logic [269:0] rows);
    row_t s0, s1, s2, s3, s4, s5, s6;
    row_t c0, c1, c2, c3, c4, c5, c6;

    s0 = compress_sum(rows[0 +: 30], rows[30 +: 30], rows[60 +: 30]);
    c0 = compress_carry(rows[0 +: 30], rows[30 +: 30], rows[60 +: 30]);
    s1 = compress_sum(rows[90 +: 30], rows[120 +: 30], rows[150 +: 30]);
    c1 = compress_carry(rows[90 +: 30], rows[120 +: 30], rows[150 +: 30]);
    s2 = compress_sum(rows[180 +: 30], rows[210 +: 30], rows[240 +: 30]);
    c2 = compress_carry(rows[180 +: 30], rows[210 +: 30], rows[240 +: 30]);

    s3 = compress_sum(s0, c0, s1);
    c3 = compress_carry(s0, c0, s1);
    s4 = compress_sum(c1, s2, c2);
    c4 = compress_carry(c1, s2, c2);

    s5 = compress_sum(s3, c3, s4);
    c5 = compress_carry(s3, c3, s4);

    s6 = compress_sum(s5, c5, c4);
    c6 = compress_carry(s5, c5, c4);
    return {c6, s6};
  endfunction

  // Parallel-prefix (Kogge-Stone) add of two rows, for the final add after a compressor tree.
  function automatic row_t prefix_add(row_t a, row_t b);
    row_t generate_bits;
    row_t propagate_bits;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 30; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    return (a ^ b) ^ (generate_bits << 1);
  endfunction

endpackage
