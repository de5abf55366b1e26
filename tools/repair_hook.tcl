# Repair hook: the layout tool's own options for the flow's setup and
# hold repairs after placement (flow/settings.tcl, repair_setup and
# repair_hold). Sourced by the clock-tree, routing, ECO and recovery
# stages; tools/tools.mk names it in REPAIR_HOOK.

# repair_setup_options STAGE on|off|args
#   cts        The repair spends the slack beyond its margin on area
#              (set_opt_config -spend_slack), which it turns on before
#              the repair and off after it. In run 17 it sized all cells
#              together and left +0.382 ns for a margin of 0.15 ns.
#   route      Only the cells of failing paths change (-few_cells). In
#              run 17 the repair on the global routes sized 13,021 cells,
#              most on paths that met, for 1.6 % of the design's area.
#   extracted, eco
#              No options. The tool sizes all cells together only before
#              detailed routing (its message RSZ-9969), and with
#              -few_cells the ECO stage on run 19's routed database
#              stopped at +0.134 ns for a margin of 0.16 ns, and at
#              +0.098 ns with a lower price of area
#              (set_opt_config -area_per_period 10).
proc repair_setup_options {stage what} {
  switch -- $stage {
    cts {
      switch -- $what {
        on { set_opt_config -spend_slack 1 }
        off { set_opt_config -spend_slack 0 }
        args { return {} }
      }
    }
    route {
      if {$what eq "args"} {
        return {-few_cells}
      }
    }
    extracted - eco {
    }
    default {
      error "repair hook: no setup repair options for stage $stage"
    }
  }
  return {}
}

# Hold repair pads only the ends that miss the hold margin
# (-hold_missed_only). By default the tool also pads ends that meet the
# margin narrowly, for coupling and variation, which the sign-off does
# not time: on run 17's clock-tree database, on the global routes, that
# took 1,012 hold cells where 246 met the same 0.08 ns margin.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
