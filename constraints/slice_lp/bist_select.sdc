# BIST select held by case analysis

# Hold the select register in every SRAM wrapper at $bist_select, which the mode file sets.
# The register's flop has an inverting output in this library, so the value on each pin follows its polarity.
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_wrap.select_q*] -filter "direction == output"] {
  set value [expr {[string match *QN [get_full_name $pin]] ? !$bist_select : $bist_select}]
  # The select decides whether the macro pins take the functional or the BIST path, so only that path is timed in this mode.
  set_case_analysis $value $pin
}
