# Scan shift mode constraints

set sdc_mode shift
source [file join [file dirname [info script]] issue_engine.sdc]
