# FIGURE LINES
# NAME VALUE, or NAME VALUE >= LIMIT and NAME VALUE <= LIMIT where the stage must meet the figure. Any other line
# fails, and so does a file without figures.
# A missed figure's line ends in MISSED with its name first. The exit code is 1 when figures were missed and every
# line was read, and 2 when a line was not read or the file holds no figures, so that CI can judge the misses alone.

BEGIN {
  number = "^[-+]?([0-9]+[.]?[0-9]*|[.][0-9]+)([eE][-+]?[0-9]+)?$"
}

NF == 2 && $2 ~ number {
  printf "%-28s %s\n", $1, $2
  count++
  next
}

NF == 4 && $2 ~ number && $4 ~ number && ($3 == ">=" || $3 == "<=") {
  met = ($3 == ">=") ? ($2 + 0 >= $4 + 0) : ($2 + 0 <= $4 + 0)
  printf "%-28s %s %s %s  %s\n", $1, $2, $3, $4, met ? "met" : "MISSED"
  if (!met) missed++
  count++
  next
}

{
  printf "unread figure line %d of %s: %s\n", FNR, FILENAME, $0
  unread++
}

END {
  if (count == 0) {
    print "no figures in " FILENAME
    exit 2
  }
  if (unread) exit 2
  if (missed) exit 1
}
