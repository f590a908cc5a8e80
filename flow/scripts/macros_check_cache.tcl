# Check-cache macro placement

source [file dirname [info script]]/macros_common.tcl

lassign [core_outline] core_x0 core_y0 core_x1 core_y1
set columns $::env(BANK_LOGIC_COLUMNS)
set channel $::env(SRAM_CHANNEL)

# Each bank: data ways at the west and east sides of its logic column, pins facing it,
# turned so that their clock pins face south; each tag SRAM below its way, pins beside
# the way's address pins, facing the same column
for {set bank 0} {$bank < 4} {incr bank} {
  set column_x0 [lindex $columns [expr {2 * $bank}]]
  set column_x1 [lindex $columns [expr {2 * $bank + 1}]]
  lassign [macros_of u_bank$bank. fakeram_256x128] way0 way1
  lassign [macros_of u_bank$bank. fakeram7_64x28] tag0 tag1
  if {$tag1 eq "" || $way1 eq ""} {
    error "bank $bank lacks a data way or a tag SRAM"
  }

  lassign [macro_size $way0] width height
  put_macro $way0 [expr {$column_x0 - $channel - $width}] [expr {$core_y1 - $height}] R180
  put_macro $way1 [expr {$column_x1 + $channel}] [expr {$core_y1 - $height}] MX

  lassign [macro_size $tag0] width height
  put_macro $tag0 [expr {$column_x0 - $channel - $width}] $core_y0 R180
  put_macro $tag1 [expr {$column_x1 + $channel}] $core_y0 MX
}
