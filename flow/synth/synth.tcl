# ORFS synthesis with clock gates inserted ahead of flop mapping

# ORFS has no hook between generic mapping and dfflibmap, so dfflibmap itself is
# wrapped. The stock script's 'yosys -import' keeps a command that already exists.
proc dfflibmap {args} {
  # clockgate skips a flop whose synchronous reset overrides its enable, so
  # such flops are first rebuilt with the reset folded into the enable.
  yosys dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_SDFF_P??_} x -cell {$_SDFFCE_P??P_} x
  yosys opt_merge
  yosys opt_clean
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
