# helpers shared by the top's clock-tree hooks

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# a buffer at x y fed from input_net, with the loads moved onto its output
proc add_buffer {name master x y input_net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [input_of $buffer] connect $input_net
  set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

