# The scan constraints cannot be read, so the scan order cannot be timed.
set scan_sdc constraints/missing_scan_shift.sdc
