# The static drop is measured by sign-off, at the sustained workload's power with each SRAM's
# 3 mW. The final report's own analysis assumes the default activity at the slow corner and no
# SRAM allowance, so it is left out, to avoid a second, different figure.
unset -nocomplain ::env(PWR_NETS_VOLTAGES) ::env(GND_NETS_VOLTAGES)
