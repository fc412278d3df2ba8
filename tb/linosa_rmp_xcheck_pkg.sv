// Icarus cannot read the bench's own package, so the macro models get this one in its place in the
// four-state run. It has the same names, with no fault and no access record.
package linosa_rmp_tb_pkg;
  localparam int PAYLOAD_MACRO = 20;
  localparam int BACKLOG_MACRO = 21;

  function automatic int macro_id(string path, int fallback);
    return fallback;
  endfunction

  function automatic logic [127:0] faulty(int id, int address, logic [127:0] data);
    return data;
  endfunction

endpackage
