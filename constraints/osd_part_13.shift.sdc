# The release 1.3 candidate partition keeps release 1.0's constraints.
source [file join [file dirname [info script]] osd_part.shift.sdc]
