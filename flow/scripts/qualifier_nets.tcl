# Qualifier nets of the pick loop

# Return the output net of a qualifier gate (consume, push or drop), or NULL
# Placement repair can put a buffer inside the gate's group (u_drop_gate/place10828 on r14), so the net is the
# group's output that reaches a cell outside the group.
proc qualifier_net {block gate} {
  set prefix "u_pick.u_${gate}_gate/"
  foreach inst [$block getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match "${prefix}*" [[$load getInst] getName]]} {
          return $net
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        return $net
      }
    }
  }
  return NULL
}
