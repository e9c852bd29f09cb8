// Hash, positions and index streams of the testbench
package vrc_tb_pkg;

  typedef logic [31:0] index_t;

  typedef struct packed {
    index_t [2:0] indices;
    logic [7:0]   batch;
    logic         draw_start;
  } triangle_t;

  function automatic logic [8:0] index_hash(index_t index);
    return index[8:0] ^ index[17:9] ^ index[26:18] ^ {4'b0, index[31:27]};
  endfunction

  function automatic int slice_of(index_t index);
    return int'(index_hash(index) & 9'h7);
  endfunction

  function automatic int set_of(index_t index);
    return int'(index_hash(index) >> 3);
  endfunction

  // An index with the given remainder that lands in the given slice and set
  function automatic index_t index_for(int slice_number, int set_number, int remainder);
    index_t upper;
    logic [8:0] low;
    upper = index_t'(remainder) << 9;
    low = index_hash(upper) ^ 9'((set_number << 3) | slice_number);
    return upper | index_t'(low);
  endfunction

  // Words x, y, z, w from the bottom
  function automatic logic [127:0] position(index_t index);
    logic [31:0] x, y, z, w;
    x = index;
    y = index * 32'h9E37_79B1;
    z = {index[18:0], index[31:19]} ^ 32'h5EED_0000;
    w = ~index;
    return {w, z, y, x};
  endfunction

  function automatic logic [383:0] primitive_of(triangle_t triangle);
    return {position(triangle.indices[2]), position(triangle.indices[1]), position(triangle.indices[0])};
  endfunction

  function automatic triangle_t make_triangle(index_t i0, index_t i1, index_t i2, int batch = 0,
                                              bit draw_start = 0);
    triangle_t triangle;
    triangle.indices[0] = i0;
    triangle.indices[1] = i1;
    triangle.indices[2] = i2;
    triangle.batch = 8'(batch);
    triangle.draw_start = draw_start;
    return triangle;
  endfunction

  // Triangle number of a regular grid of vertices, row by row, two per cell_number
  function automatic triangle_t mesh_triangle(int width, index_t base, int number);
    int cell_number;
    index_t top, bottom;
    cell_number = number / 2;
    top = base + index_t'((cell_number / (width - 1)) * width + cell_number % (width - 1));
    bottom = top + index_t'(width);
    if (number % 2 == 0)
      return make_triangle(top, top + 1, bottom, number);
    return make_triangle(top + 1, bottom + 1, bottom, number);
  endfunction

  function automatic int mesh_triangles(int width, int height);
    return 2 * (width - 1) * (height - 1);
  endfunction

  // Three new indices, consecutive, or all in one slice over successive sets
  function automatic triangle_t cold_triangle(index_t base, int number, int single_slice = -1);
    index_t indices [3];
    for (int lane = 0; lane < 3; lane++) begin
      if (single_slice < 0)
        indices[lane] = base + index_t'(3 * number + lane);
      else
        indices[lane] = index_for(single_slice, (3 * number + lane) % 64, int'(base) + 3 * number + lane);
    end
    return make_triangle(indices[0], indices[1], indices[2], number);
  endfunction

  function automatic logic [31:0] checksum_step(logic [31:0] total, triangle_t triangle);
    for (int lane = 0; lane < 3; lane++)
      total = total * 31 + triangle.indices[lane];
    return total;
  endfunction

endpackage
