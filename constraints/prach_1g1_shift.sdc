# Shift runs every clock at 10 ns in both grades, so the grade takes the
# shift constraints of release 1.0 as they are.
source [file join [file dirname [info script]] prach_shift.sdc]
