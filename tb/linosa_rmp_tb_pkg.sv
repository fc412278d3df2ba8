// read ahead of the macro models and again with the bench, hence the guard
`ifndef LINOSA_RMP_TB_PKG_SV
`define LINOSA_RMP_TB_PKG_SV
package linosa_rmp_tb_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  // macro numbers follow the MBIST fail map
  localparam int MACROS = 22;
  localparam int PAYLOAD_MACRO = 20;
  localparam int BACKLOG_MACRO = 21;

  typedef struct {
    int id;
    bit write;
    int address;
    logic [127:0] data;
    longint t;
  } access_t;

  // stuck-at cells, one per macro at most
  bit [MACROS-1:0] fault_mask = '0;
  int fault_address[MACROS];
  int fault_bit[MACROS];
  bit fault_value[MACROS];

  // access record
  bit recording = 1'b0;
  longint record_from = 0;
  bit [MACROS-1:0] trace_mask = '0;
  longint reads[MACROS];
  longint writes[MACROS];
  longint unsigned signature[MACROS];
  access_t trace[$];
  bit [MACROS-1:0] registered = '0;

  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        byte c = path.getc(i + key.len());
        if (c >= "0" && c <= "9") begin
          return c - "0";
        end
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a netlist may flatten or escape the hierarchy, so only the instance names are looked for
  function automatic int macro_id(string path, int fallback);
    int bank = digit_after(path, "u_bank");
    int bitmap = digit_after(path, "u_bitmap");
    int id = fallback;
    if (bank >= 0 && bitmap >= 0) begin
      id = 5 * bank + 1 + bitmap;
    end else if (bank >= 0 && contains(path, "u_tag")) begin
      id = 5 * bank;
    end
    if (id >= 0) begin
      registered[id] = 1'b1;
    end
    return id;
  endfunction

  // the record starts after the current time step
  function automatic void clear_record();
    record_from = longint'($time) + 1;
    trace.delete();
    for (int m = 0; m < MACROS; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      signature[m] = 64'hCBF2_9CE4_8422_2325;
    end
  endfunction

  function automatic longint unsigned mix(longint unsigned state, longint unsigned value);
    state ^= value;
    state *= 64'h0000_0100_0000_01B3;
    return state ^ (state >> 29);
  endfunction

  function automatic void record(int id, bit write, int address, logic [127:0] data);
    if (!recording || id < 0 || $time < record_from) begin
      return;
    end
    if (write) begin
      writes[id]++;
    end else begin
      reads[id]++;
    end
    signature[id] = mix(signature[id], {31'd0, write, 32'(address)});
    signature[id] = mix(signature[id], data[63:0]);
    signature[id] = mix(signature[id], data[127:64]);
    if (trace_mask[id]) begin
      trace.push_back('{id, write, address, data, longint'($time)});
    end
  endfunction

  // read data with the stuck-at cell of the macro applied
  function automatic logic [127:0] faulty(int id, int address, logic [127:0] data);
    if (id >= 0 && fault_mask[id] && address == fault_address[id]) begin
      data[fault_bit[id]] = fault_value[id];
    end
    return data;
  endfunction

endpackage
`endif
