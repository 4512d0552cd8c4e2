# procedures that the view sessions share

proc text_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
