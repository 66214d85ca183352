# ============================================================================
# detail_route_setup.tcl
# Hook ahead of the flow's detailed route: supply pin lists in name order
# ============================================================================

# The detailed router's result depends on the order of the VDD and VSS pin
# lists, which the stages before it leave in an order that varies between
# processes (flow/supply_order.tcl).
source $::env(IFU_ROOT)/flow/supply_order.tcl
puts "Supply pins reconnected in name order: [ifu_order_supply_pins]"
