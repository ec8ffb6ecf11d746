# Stage database to DEF

read_db $::env(EXPORT_DATABASE)
write_def $::env(EXPORT_DEF)
puts "export: wrote $::env(EXPORT_DEF)"

# Record the flow settings that the floorplan check reads
if { [info exists ::env(EXPORT_SETTINGS_FILE)] } {
  set stream [open $::env(EXPORT_SETTINGS_FILE) w]
  foreach name $::env(EXPORT_SETTINGS) {
    if { [info exists ::env($name)] } {
      puts $stream "$name=$::env($name)"
    }
  }
  close $stream
  puts "export: wrote $::env(EXPORT_SETTINGS_FILE)"
}
