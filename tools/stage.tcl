# Router stage with its closing checks

# Name the checks that decide how the stage ends, then run its script. Under
# --no-guess a constraint that matches nothing also ends the stage.
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
