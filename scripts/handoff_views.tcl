# ============================================================
# handoff_views.tcl
# One hand-off session: a corner's views of a mode, or a mode's SDC
# ============================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_OUT)
set task   $::env(HANDOFF_TASK)

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ============================================================
# Liberty of one corner, with LEF and netlists from the slow session
# ============================================================

# The functional model keeps the plain names; the shift model, timed with
# the shift mode's SDC (scan enable and test mode held), takes _shift
if {$task eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set model_mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
  set model ${design}[expr {$model_mode eq "func" ? "" : "_$model_mode"}]_$corner
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # write_timing_model counts the source latency into the model
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $model -scene $corner $out/$model.lib

  if {$corner eq "slow" && $model_mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/${design}_orfs.lef

    # Instance pins on each signal pin's net, for the LEF's antenna figures
    set stream [open $out/${design}_pin_nets.txt w]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      puts $stream "pin [$bterm getName] [$bterm getIoType]"
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        puts $stream "  [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]"
      }
    }
    close $stream

    # The plain netlist leaves out physical-only cells, as the flow's does
    write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
    write_verilog -include_pwr_gnd $out/${design}.pg.v
  }
}

# ============================================================
# SDC of one mode, resolved against the built tree
# ============================================================

if {$task eq "mode"} {
  set mode $::env(HANDOFF_MODE)

  # The port budgets then follow the built tree, as in sign-off
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${design}_$mode.sdc
}
