# Copy of a saved database as DEF

read_db $::env(DATABASE)
file mkdir [file dirname $::env(DEF)]
write_def $::env(DEF)
puts "Wrote $::env(DEF)"
