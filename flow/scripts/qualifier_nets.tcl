# Qualifier nets of the pick loop

# Return the output net of a qualifier gate (consume, push or drop), or NULL
proc qualifier_net {block gate} {
  foreach inst [$block getInsts] {
    if {![string match "u_pick.u_${gate}_gate/*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}
