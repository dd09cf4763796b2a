// ===========================================================================
// tdma_page_table.sv    host page table behind the ATS responder
// ===========================================================================

class tdma_page_table;

  // page request outcomes
  localparam int MAP_ON_REQUEST  = 0;
  localparam int FAIL_ON_REQUEST = 1;
  localparam int KEEP_ON_REQUEST = 2;

  bit [39:0] ppn       [bit [55:0]];
  bit        present   [bit [55:0]];
  bit        can_read  [bit [55:0]];
  bit        can_write [bit [55:0]];
  int        mode      [bit [55:0]];

  function bit [55:0] key(bit [19:0] pasid, bit [35:0] vpn);
    return {pasid, vpn};
  endfunction

  function bit known(bit [19:0] pasid, bit [35:0] vpn);
    return ppn.exists(key(pasid, vpn));
  endfunction

  function void add(bit [19:0] pasid, bit [35:0] vpn, bit [39:0] page, bit is_present,
                    bit read_ok, bit write_ok, int request_mode);
    bit [55:0] k;
    k = key(pasid, vpn);
    ppn[k]       = page;
    present[k]   = is_present;
    can_read[k]  = read_ok;
    can_write[k] = write_ok;
    mode[k]      = request_mode;
  endfunction

  function void remap(bit [19:0] pasid, bit [35:0] vpn, bit [39:0] page);
    ppn[key(pasid, vpn)] = page;
  endfunction

  // ATS answer, taken when the request is accepted
  function void lookup(bit [19:0] pasid, bit [35:0] vpn, output bit [39:0] page,
                       output bit read_ok, output bit write_ok);
    bit [55:0] k;
    k = key(pasid, vpn);
    page     = 40'd0;
    read_ok  = 1'b0;
    write_ok = 1'b0;
    if (ppn.exists(k) && present[k]) begin
      page     = ppn[k];
      read_ok  = can_read[k];
      write_ok = can_write[k];
    end
  endfunction

  // Page group answer: returns the success bit
  function bit serve_request(bit [19:0] pasid, bit [35:0] vpn);
    bit [55:0] k;
    k = key(pasid, vpn);
    if (!ppn.exists(k))
      return 1'b0;
    case (mode[k])
      MAP_ON_REQUEST: begin
        present[k]   = 1'b1;
        can_read[k]  = 1'b1;
        can_write[k] = 1'b1;
        return 1'b1;
      end
      KEEP_ON_REQUEST:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // A page that no page response will ever make usable
  function bit fails(bit [19:0] pasid, bit [35:0] vpn, bit write);
    bit [55:0] k;
    k = key(pasid, vpn);
    if (!ppn.exists(k))
      return 1'b1;
    if (present[k] && (write ? can_write[k] : can_read[k]))
      return 1'b0;
    return mode[k] != MAP_ON_REQUEST;
  endfunction

endclass
