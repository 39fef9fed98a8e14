function scale(line,    out, number) {
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    number = substr(line, RSTART, RLENGTH)
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", number * factor)
    line = substr(line, RSTART + RLENGTH)
  }
  return out line
}

NR == 1 { print "/* tests/cases/liberty_bad/scale_setup.awk: the setup arcs of " pin " times " factor " */" }
/^ *pin\(/ { inside = index($0, "pin(\"" pin "\")") > 0; setup = 0 }
/^ *timing\(\)/ { setup = 0 }
inside && /timing_type : setup_/ { setup = 1; scaled++ }
setup && /^ *(values\()?"/ { $0 = scale($0) }
{ print }
END { if (!scaled) { print "no setup arc on " pin > "/dev/stderr"; exit 1 } }
