# settings and failures shared by the flat checks

proc flat_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat_fail {message} {
  puts "FAIL $message"
  exit 1
}

proc flat_require {what path} {
  if {![file isfile $path]} {
    flat_fail "$::flat_check: $what is missing ($path)"
  }
  if {[file size $path] == 0} {
    flat_fail "$::flat_check: $what is empty ($path)"
  }
  return $path
}
