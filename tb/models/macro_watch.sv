// What the SRAM macro models see at their pins, for the testbench's checks
package macro_watch;

  // Enables while the testbench holds the block idle
  bit     idle = 0;
  longint idle_enables = 0;
  string  idle_enabler = "";

endpackage
