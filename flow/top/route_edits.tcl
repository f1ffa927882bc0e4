# Top wire edits
#
# The edit stage (flow/common/route_edit.tcl) reads route_edits, a dict
# from a net's name to its paths, and stops on a marker of the ECO route
# that no edit clears. The current route needs none.
set route_edits [dict create]
