# Shift at its 10 ns period with test_mode and scan_en left free. Sign-off's shift mode sets both to 1
# by case analysis, and a timer may pass no edge through a clock gate held open by a constant, which
# would leave every gated register and macro without a clock. Left free, the gates pass core_clk and
# mac_clk. The functional inputs of the scan flip-flops are then timed at the shift clocks as well.
set bfr_mode shift
source [file join [file dirname [info script]] .. constraints bfr_common.sdc]

# Both enables stay at 1 for the whole of shift, so no path starts at them in this mode. Their own
# 3 ns port delay would otherwise meet the crossing bound between mac_clk and core_clk.
set_false_path -from [get_ports {test_mode scan_en}]
