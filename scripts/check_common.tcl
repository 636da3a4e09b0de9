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

# The flow's exported settings as a dictionary, with those of an included file first
proc read_settings {config_file} {
  set settings [dict create]
  foreach line [split [read_file $config_file] \n] {
    if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> name]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $config_file] $name]]]
    } elseif {[regexp {^include\s} $line]} {
      error "$config_file: include that the checks cannot follow: $line"
    } elseif {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}
