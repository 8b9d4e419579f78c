# =============================================================================
# layout_hooks.tcl : laypnr's own options for the back-end stages
# =============================================================================

# The back-end stages keep to OpenROAD's commands. Options that only laypnr
# takes come from here by step name, so that another tool gets none.
proc layout_options {step} {
    switch -- $step {
        clock_tree {
            # Without a bound the tree builder spends skew on timing.
            return {-max_skew 40}
        }
        hold_repair {
            # By default hold repair also pads ends that already meet the
            # margin. With 2 ends missing it on the routed layout it added
            # 216 buffers, and 878 for 110 ends at global route.
            return {-hold_missed_only}
        }
        default {
            return {}
        }
    }
}

# Holds nets to a layer range in both routers.
proc keep_net_layers {nets layers} {
    if {[llength $nets]} { set_net_routing -layers $layers $nets }
}
