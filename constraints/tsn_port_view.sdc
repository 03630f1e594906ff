# TIMING VIEWS
# As the flow, but with no input driver.
set without_driver 1
source [file join [file dirname [info script]] tsn_port_flow.sdc]
