// What the SRAM macro models see at their pins, for the testbench's checks
package macro_watch;

  // Enables while the testbench holds the block idle
  bit     idle = 0;
  longint idle_enables = 0;
  string  idle_enabler = "";

  // Chain macro writes, bank, address and data as on the pins
  bit        chain_log = 0;
  int        chain_banks [$];
  bit [10:0] chain_words [$];
  bit [38:0] chain_data [$];

  // Reads of the chain and window macros, with the time of their clock edge
  bit        read_log = 0;
  int        chain_read_banks [$];
  bit [10:0] chain_read_words [$];
  realtime   chain_read_times [$];
  int        window_read_banks [$];
  bit [5:0]  window_read_addresses [$];
  realtime   window_read_times [$];

  // Bank number from the instance path, such as 7 from u_backend.gen_bank[7].u_sram_window.u_macro.
  // Synthesis keeps these names, so the lookup also works on the flat netlists.
  function automatic int bank_of(string path, string group);
    int start;
    int bank;
    for (start = 0; start + group.len() <= path.len(); start++)
      if (path.substr(start, start + group.len() - 1) == group) break;
    if (start + group.len() > path.len()) return -1;
    bank = 0;
    for (int index = start + group.len(); index < path.len(); index++) begin
      if (path[index] == "]") return bank;
      if (path[index] < "0" || path[index] > "9") return -1;
      bank = 10 * bank + int'(path[index] - "0");
    end
    return -1;
  endfunction

endpackage
