set core_period 6.127
source [file join [file dirname [info script]] func.sdc]
