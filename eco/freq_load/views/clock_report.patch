--- a/flow/clock_report.tcl
+++ b/flow/clock_report.tcl
@@ -213,6 +213,8 @@
       lappend holds [list $inst port $area]
     } elseif {[string match hold_sram_* $name]} {
       lappend holds [list $inst sram $area]
+    } elseif {[regexp {^hold_freq_[0-9]+$} $name]} {
+      lappend holds [list $inst freq $area]
     }
   }
 
@@ -421,7 +423,7 @@
   } else {
     lappend lines "Clock note figures"
   }
-  lappend lines "Written by flow/clock_report.tcl (make clock-note) from [dict get $tree database]"
+  lappend lines "Written by flow/clock_report.tcl with the frequency load ECO's hold buffers (make freq-clock-note) from [dict get $tree database]"
   lappend lines "and its extracted parasitics. One set of RC rules serves every corner."
   lappend lines "est.: rests on the SRAMs' typical-only Liberty view, which serves every corner under a 10% derate."
   lappend lines ""
@@ -551,6 +553,7 @@
     port "hold_port_* (input ports, global route)"
     sram "hold_sram_* (SRAM inputs, global route)"
     eco "hold_eco_* (ECO stage, one more each)"
+    freq "hold_freq_* (frequency load ECO)"
   } {
     set count 0
     set area 0.0
