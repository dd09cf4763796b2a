// ===========================================================================
// tdma_line_memory.sv    sparse 64-byte line memory for the testbench
// ===========================================================================

class tdma_line_memory;

  bit [511:0] data [bit [45:0]];
  bit [63:0]  care [bit [45:0]];
  int unsigned salt;

  function new(int unsigned salt_value);
    salt = salt_value;
  endfunction

  // -------------------------------------------------------------------------
  // Background pattern
  // -------------------------------------------------------------------------

  // Lines never written read as a hash of their number, so a byte moved to
  // the wrong place or a strobe set too wide shows up in the final compare.
  function bit [511:0] background(bit [45:0] line);
    bit [511:0] value;
    bit [31:0]  state;
    state = line[31:0] ^ {line[45:32], 18'h2a5c3} ^ (salt * 32'h9e3779b9) ^ 32'h01234567;
    if (state == 32'd0)
      state = 32'h5eed5eed;
    for (int i = 0; i < 16; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      value[32*i +: 32] = state;
    end
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Access
  // -------------------------------------------------------------------------

  function bit [511:0] read_line(bit [45:0] line);
    if (data.exists(line))
      return data[line];
    return background(line);
  endfunction

  function void write_line(bit [45:0] line, bit [511:0] value, bit [63:0] strobe);
    bit [511:0] merged;
    if (strobe == 64'd0)
      return;
    merged = read_line(line);
    for (int b = 0; b < 64; b++)
      if (strobe[b])
        merged[8*b +: 8] = value[8*b +: 8];
    data[line] = merged;
    if (care.exists(line))
      care[line] = care[line] | strobe;
  endfunction

  // Bytes whose final value the specification leaves open
  function void forget(bit [45:0] line, bit [63:0] mask);
    if (!care.exists(line))
      care[line] = {64{1'b1}};
    care[line] = care[line] & ~mask;
    if (!data.exists(line))
      data[line] = background(line);
  endfunction

  function bit [63:0] care_mask(bit [45:0] line);
    if (care.exists(line))
      return care[line];
    return {64{1'b1}};
  endfunction

endclass
