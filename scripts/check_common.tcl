# Shared by the layout checks: pass and fail lines, files, flow settings

set failures 0
proc check {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# The flow's exported settings as a dictionary
proc read_settings {config_file} {
  set settings [dict create]
  foreach line [split [read_file $config_file] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}
