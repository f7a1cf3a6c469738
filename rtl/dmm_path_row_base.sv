// =============================================================================
// dmm_path_row_base.sv     Bit offset of the first field of a row
// =============================================================================

module dmm_path_row_base (
  input  logic [1:0] format,
  input  logic [2:0] depth,
  input  logic [3:0] origin_j,
  output logic [9:0] row_base
);

  // Format 1 holds every level-3 vertex in rows of 9 - j, 11 bits each. The
  // other formats give the offset of the first correction of even row
  // 2 * origin_j at level depth + 1, index 3m(n + 1 - m) / 2 with
  // n = 2^(depth + 1), from the level's field base and width.
  function automatic int field_base(input int field_format, input int level);
    int base [2][5] = '{'{33, 66, 165, 465, 0}, '{33, 66, 138, 258, 474}};
    return base[field_format - 2][level - 1];
  endfunction

  function automatic int field_width(input int field_format, input int level);
    int width [2][5] = '{'{11, 11, 10, 5, 0}, '{11, 8, 4, 2, 1}};
    return width[field_format - 2][level - 1];
  endfunction

  // At most one term matches, so the terms are ORed rather than chained
  always_comb begin
    row_base = '0;
    for (int row = 0; row <= 8; row++) begin
      if (format == 2'd1 && int'(origin_j) == row) begin
        row_base = row_base | 10'(11 * (9 * row - (row * (row - 1)) / 2));
      end
    end
    for (int field_format = 2; field_format <= 3; field_format++) begin
      for (int level = 1; level <= 5; level++) begin
        for (int row = 0; row < 16; row++) begin
          if (int'(format) == field_format && int'(depth) + 1 == level && int'(origin_j) == row) begin
            row_base = row_base | 10'(field_base(field_format, level)
                                    + field_width(field_format, level) * ((3 * row * ((1 << level) + 1 - row)) / 2));
          end
        end
      end
    end
  end

endmodule
