# FIGURE LINES
# NAME VALUE, or NAME VALUE >= LIMIT and NAME VALUE <= LIMIT where the stage must meet the figure. Any other line
# fails, and so does a file without figures.

NF == 2 && $2 ~ /^[-+0-9.eE]+$/ {
  printf "%-28s %s\n", $1, $2
  count++
  next
}

NF == 4 && $2 ~ /^[-+0-9.eE]+$/ && $4 ~ /^[-+0-9.eE]+$/ && ($3 == ">=" || $3 == "<=") {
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
    exit 1
  }
  if (unread || missed) exit 1
}
