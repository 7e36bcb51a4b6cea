# Shift runs at the tester's clock in either speed grade.
source [file join [file dirname [info script]] gemshorn.shift.sdc]
