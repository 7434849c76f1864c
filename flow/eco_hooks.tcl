# The parser's kept decode nets, where the short run pair ECO joins the layout, and their drivers stay as
# synthesis built them through every repair. Placement's electrical repair had moved the run queue's
# reader of token_runs[0] to another net of the same function (the inverse of the header's first bit),
# which the ECO does not change, so the ECO revision then wrote one run of a pair.
proc hold_eco_hooks {block stage} {
  set pattern {^u_parser\.token_(length|complete|row|run|runs)(\\?\[[0-9]\\?\])?$}
  set expected 11
  set hooks 0
  foreach net [$block getNets] {
    if {![regexp $pattern [$net getName]]} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    incr hooks
  }
  if {$hooks != $expected} {
    error "$stage: $hooks of the $expected kept decode nets found"
  }
}
