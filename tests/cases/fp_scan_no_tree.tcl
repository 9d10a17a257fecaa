# The clock nets lose their type, as in a database from before the tree, so the scan order cannot be
# judged.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
  }
}
