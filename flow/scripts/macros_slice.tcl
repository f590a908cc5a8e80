# Slice macro placement

source [file dirname [info script]]/macros_common.tcl

lassign [core_outline] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_x0 + $core_x1) / 2}]

# Write buffer back to back at the middle of the south edge, pins facing west and east
set low [find_macro "*u_rf_low.*"]
lassign [macro_size $low] width height
put_macro $low [expr {$middle - $width}] $core_y0 R0
put_macro [find_macro "*u_rf_high.*"] $middle $core_y0 MY
