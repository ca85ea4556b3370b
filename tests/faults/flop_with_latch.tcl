# SDFHx1 with a latch output, open while CLK is low, beside its flip-flop output
set stream [open $::env(FAULT_IN_LIB)]
set text [read $stream]
close $stream

set cell [string first "cell (SDFHx1_ASAP7_75t_L) \{" $text]
set state [string first "    ff (IQN,IQNN) \{" $text $cell]
if {$cell < 0 || $state < 0} {
  error "no SDFHx1_ASAP7_75t_L with an ff group in $::env(FAULT_IN_LIB)"
}
set latch_output {    pin (LQ) {
      direction : output;
      function : "LATCH_Q";
      timing () {
        related_pin : "CLK";
        timing_type : falling_edge;
        cell_rise (scalar) { values ("20"); }
        cell_fall (scalar) { values ("20"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
    latch (LATCH_Q,LATCH_QN) {
      enable : "!CLK";
      data_in : "D";
    }
}
set text "[string range $text 0 [expr {$state - 1}]]$latch_output\n[string range $text $state end]"

set stream [open $::env(FAULT_OUT_LIB) w]
puts -nonewline $stream $text
close $stream
puts "SDFHx1_ASAP7_75t_L: latch output LQ added"
