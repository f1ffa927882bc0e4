# Top wire edits

set route_edits [dict create]
