// What the SRAM macro models see at their pins, for the testbench's checks
package macro_watch;

  // Enables while the testbench holds the block idle
  bit     idle = 0;
  longint idle_enables = 0;
  string  idle_enabler = "";

  // Chain macro writes, address and data as on the pins
  bit        chain_log = 0;
  bit [10:0] chain_words [$];
  bit [38:0] chain_data [$];

endpackage
