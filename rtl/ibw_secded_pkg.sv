// SEC-DED column table
package ibw_secded_pkg;

  // Return the check-bit column of a data bit
  // Bits 0 to 55 take the 56 weight-3 columns in ascending order, and bits 56
  // to 63 the eight rotations of 8'b0001_1111, so that every check bit covers
  // exactly 26 data bits.
  function automatic logic [7:0] data_column(input int index);
    int count;
    int weight;
    data_column = 8'h00;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        weight += (value >> bit_index) & 1;
      end
      if (weight == 3) begin
        if (count == index) begin
          data_column = 8'(value);
        end
        count++;
      end
    end
    if (index >= 56) begin
      data_column = (8'h1F << (index - 56)) | (8'h1F >> (64 - index));
    end
  endfunction

  // Return the data bits that one check bit covers
  function automatic logic [63:0] row_mask(input int row);
    logic [7:0] row_bit;
    row_bit = 8'(1 << row);
    row_mask = '0;
    for (int index = 0; index < 64; index++) begin
      row_mask[index] = |(data_column(index) & row_bit);
    end
  endfunction

  // Return the syndromes that point at a single bit
  function automatic logic [255:0] correctable_syndromes();
    correctable_syndromes = '0;
    for (int index = 0; index < 64; index++) begin
      correctable_syndromes[data_column(index)] = 1'b1;
    end
    for (int row = 0; row < 8; row++) begin
      correctable_syndromes[1 << row] = 1'b1;
    end
  endfunction

endpackage
