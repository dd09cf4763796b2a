// ===========================================================================
// tdma_ref_model.sv    descriptor reference model: bursts, lines, codes
// ===========================================================================

class tdma_ref_model;

  // completion codes
  localparam int CODE_OK                = 0;
  localparam int CODE_TRANSLATION_FAULT = 1;
  localparam int CODE_ORDERING          = 2;
  localparam int CODE_BUS_ERROR         = 3;
  localparam int CODE_DESCRIPTOR_ERROR  = 4;

  // -------------------------------------------------------------------------
  // Descriptor fields
  // -------------------------------------------------------------------------

  bit        dir;
  bit [19:0] pasid;
  bit [47:0] host_base;
  bit [15:0] row_bytes;
  bit [19:0] sp_base;
  bit [11:0] count1;
  bit [11:0] count2;
  bit [11:0] count3;
  bit [31:0] stride1;
  bit [31:0] stride2;
  bit [31:0] stride3;

  // -------------------------------------------------------------------------
  // Expansion results
  // -------------------------------------------------------------------------

  // bursts in walker order
  bit [41:0] burst_vline [$];
  bit [2:0]  burst_len   [$];
  bit [5:0]  burst_first [$];
  bit [5:0]  burst_last  [$];
  bit [19:0] burst_sp    [$];

  // one entry per line moved
  bit [41:0] line_vline [$];
  bit [19:0] line_sp    [$];
  bit [63:0] line_mask  [$];

  // translation used when the expected result is built
  bit [39:0] ppn_map [bit [55:0]];

  // -------------------------------------------------------------------------
  // Encode and decode
  // -------------------------------------------------------------------------

  function bit [255:0] encode();
    bit [255:0] words;
    words[31:0]    = {pasid, 11'd0, dir};
    words[63:32]   = host_base[31:0];
    words[95:64]   = {row_bytes, host_base[47:32]};
    words[127:96]  = {count1, sp_base};
    words[159:128] = {8'd0, count3, count2};
    words[191:160] = stride1;
    words[223:192] = stride2;
    words[255:224] = stride3;
    return words;
  endfunction

  function void decode(bit [255:0] words);
    dir       = words[0];
    pasid     = words[31:12];
    host_base = {words[79:64], words[63:32]};
    row_bytes = words[95:80];
    sp_base   = words[115:96];
    count1    = words[127:116];
    count2    = words[139:128];
    count3    = words[151:140];
    stride1   = words[191:160];
    stride2   = words[223:192];
    stride3   = words[255:224];
  endfunction

  function bit malformed();
    return row_bytes == 16'd0 || count1 == 12'd0 || count2 == 12'd0 || count3 == 12'd0;
  endfunction

  // -------------------------------------------------------------------------
  // Rows, lines and bursts
  // -------------------------------------------------------------------------

  // Strides are taken as unsigned byte counts and the row address wraps at
  // 2^48, as the descriptor section states.
  function void expand();
    bit [47:0] row_address;
    bit [47:0] last_byte;
    bit [41:0] first_line;
    bit [41:0] last_line;
    bit [41:0] line_count;
    bit [19:0] sp_cursor;
    bit [41:0] vline;
    int        j;
    int        length;

    burst_vline.delete();
    burst_len.delete();
    burst_first.delete();
    burst_last.delete();
    burst_sp.delete();
    line_vline.delete();
    line_sp.delete();
    line_mask.delete();
    if (malformed())
      return;

    sp_cursor = sp_base;
    for (int i3 = 0; i3 < int'(count3); i3++) begin
      for (int i2 = 0; i2 < int'(count2); i2++) begin
        for (int i1 = 0; i1 < int'(count1); i1++) begin
          row_address = host_base + 48'(i1) * 48'(stride1) + 48'(i2) * 48'(stride2)
                        + 48'(i3) * 48'(stride3);
          last_byte   = row_address + 48'(row_bytes) - 48'd1;
          first_line  = row_address[47:6];
          last_line   = last_byte[47:6];
          line_count  = last_line - first_line + 42'd1;

          // lines of the row
          for (longint unsigned k = 0; k < line_count; k++) begin
            bit [63:0] mask;
            int low;
            int high;
            low  = (k == 0) ? int'(row_address[5:0]) : 0;
            high = (k == line_count - 1) ? int'(last_byte[5:0]) : 63;
            mask = 64'd0;
            for (int b = low; b <= high; b++)
              mask[b] = 1'b1;
            line_vline.push_back(first_line + 42'(k));
            line_sp.push_back(sp_cursor + 20'(k));
            line_mask.push_back(mask);
          end

          // bursts end at the row end, 8 lines or a 4 KB page end
          j = 0;
          while (j < int'(line_count)) begin
            vline  = first_line + 42'(j);
            length = int'(line_count) - j;
            if (length > 8)
              length = 8;
            if (length > 64 - int'(vline[5:0]))
              length = 64 - int'(vline[5:0]);
            burst_vline.push_back(vline);
            burst_len.push_back(3'(length - 1));
            burst_first.push_back((j == 0) ? row_address[5:0] : 6'd0);
            burst_last.push_back((j + length == int'(line_count)) ? last_byte[5:0] : 6'd63);
            burst_sp.push_back(sp_cursor + 20'(j));
            j = j + length;
          end

          sp_cursor = sp_cursor + 20'(line_count);
        end
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Translation
  // -------------------------------------------------------------------------

  function void set_page(bit [19:0] page_pasid, bit [35:0] vpn, bit [39:0] ppn);
    ppn_map[{page_pasid, vpn}] = ppn;
  endfunction

  function bit mapped(bit [41:0] vline);
    return ppn_map.exists({pasid, vline[41:6]});
  endfunction

  function bit [45:0] physical(bit [41:0] vline);
    bit [39:0] ppn;
    ppn = 40'd0;
    if (ppn_map.exists({pasid, vline[41:6]}))
      ppn = ppn_map[{pasid, vline[41:6]}];
    return {ppn, vline[5:0]};
  endfunction

  // -------------------------------------------------------------------------
  // Expected memory effect
  // -------------------------------------------------------------------------

  // A descriptor that completed with a nonzero code, or was aborted, leaves
  // its destination bytes undefined; every other byte keeps its value.
  function void apply(tdma_line_memory host, tdma_line_memory scratchpad, bit moved);
    for (int n = 0; n < line_vline.size(); n++) begin
      bit [45:0] pline;
      pline = physical(line_vline[n]);
      if (dir == 1'b0) begin
        if (moved)
          scratchpad.write_line(46'(line_sp[n]), host.read_line(pline), line_mask[n]);
        else
          scratchpad.forget(46'(line_sp[n]), line_mask[n]);
      end else begin
        if (moved)
          host.write_line(pline, scratchpad.read_line(46'(line_sp[n])), line_mask[n]);
        else
          host.forget(pline, line_mask[n]);
      end
    end
  endfunction

endclass
