# OpenROAD reads its script file as it runs, so a stage script is sourced
# whole from here and can be edited while an earlier run of it goes on.
source $::env(FLOW_STAGE)
