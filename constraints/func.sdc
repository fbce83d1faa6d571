# Functional mode constraints

set sdc_mode func
source [file join [file dirname [info script]] issue_engine.sdc]
