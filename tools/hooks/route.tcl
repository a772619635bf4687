# laypnr's own clean-up of the markers that detailed routing leaves; the
# count it returns must reach zero.
set markers [finish_route]
if {$markers > 0} {
  utl::warn FLW 1 "Route: $markers router markers remain after finish_route"
}
