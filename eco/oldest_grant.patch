diff --git a/rtl/fife_mf.v b/rtl/fife_mf.v
index a13f4d8..e929201 100644
--- a/rtl/fife_mf.v
+++ b/rtl/fife_mf.v
@@ -271,8 +271,9 @@ module fife_mf #(
         assign source_forward[source] = bank_forward[source*4+bank];
       end
 
-      // The base grants least recently granted first. Stepping B feeds
-      // start_order here instead, which is why both stay registers.
+      // The oldest walk, and so the oldest position, takes the bank. The
+      // least recently granted order is left unread, as its registers stay
+      // in place in the metal-only change.
       chain_arbiter #(
         .LANES(LANES)
       ) u_chain_arbiter (
@@ -289,7 +290,7 @@ module fife_mf #(
         .write_valid(chain_wr_valid & (chain_wr_bank == bank)),
         .write_word(chain_wr_word),
         .write_data(chain_wr_data),
-        .grant_order(rotate_order),
+        .grant_order(start_order),
         .rotate_order(rotate_order),
         .served(bank_served[bank*LANES +: LANES]),
         .entry(bank_entry[bank*19 +: 19]),
