# Shorten a Rumur error trace for model/counterexamples

/^The following is the error trace/ { keep = 1; next }
!keep { next }

/^Startstate 1 fired\./ {
  print "Start: every entry free, every read idle, queues empty, versions 0."
  skip = 1
  next
}
skip && /^----------/ { skip = 0; print ""; next }
skip { next }

/^End of the error trace\./ { print; exit }
/^----------/ { print ""; next }
/^$/ { next }
/^\tAssertion failed: / { sub(/: [^ ]*\//, ": ") }
{ sub(/^\t/, ""); print }
