# Accumulation buffer, constraints for placement, clock tree and routing

# Read this once before the clock tree and once after it with ::clock_tree_built set to 1, which moves the
# port budgets onto the registers' mean clock arrival. A third reading fails, because OpenSTA can't replace
# an input delay that has a reference pin.
source [file join [file dirname [info script]] acb_func.sdc]

# The flow leaves scan_en free, so repair also times the shift paths through the SI pins and lockup
# latches and mends their hold. Sign-off holds scan_en at 0 or 1 in each of its modes.
unset_case_analysis [get_ports scan_en]
