# =============================================================================
# shapes.tcl : wire shape loop on the layout tool's iterator
# =============================================================================

# Runs body once for each shape of a net's wire, with the shape in the
# caller's variable. OpenROAD's Tcl has no shape iterator of its own.
proc foreach_wire_shape {shape_var wire body} {
  upvar 1 $shape_var shape
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set code [catch {uplevel 1 $body} result options]
    switch -- $code {
      0 - 4   {}
      3       { break }
      default { return -options $options $result }
    }
  }
}
