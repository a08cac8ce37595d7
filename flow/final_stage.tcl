# Runs FINAL_SCRIPT on the stage named by FINAL_STAGE. flow/settings.tcl
# names 6_1_eco as the final stage and stays as frozen, so the name it sets is
# replaced each time the settings are read.
foreach variable {FINAL_STAGE FINAL_SCRIPT} {
  if {![info exists ::env($variable)]} {
    error "final_stage: $variable is not set"
  }
}
trace add variable ::final_stage write {apply {{args} {set ::final_stage $::env(FINAL_STAGE)}}}
source $::env(FINAL_SCRIPT)
