# Scan shift is the same in both revisions: every port outside the APB keeps
# 16 ns each way.
source [file join [file dirname [info script]] acq_shift.sdc]
