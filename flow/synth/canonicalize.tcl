# Black boxes keep their ports only

# The frontend copies a black box's localparams and genvars onto each of its
# instances, and OpenSTA cannot read a parameter on a macro, so they are unset.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name] && $name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    setparam -unset $name t:$module
  }
  puts "Unset [llength $names] parameters on instances of $module: $names"
}
