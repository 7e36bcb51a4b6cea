# Release 1.3's partition keeps release 1.0's constraints.
source [file join [file dirname [info script]] osd_part.shift.sdc]
