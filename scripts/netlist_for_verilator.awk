# Netlist for a Verilator bench, read twice: the first pass collects net names
# Tap and fill instances without ports only slow the build, so they are left
# out. Verilator refuses an instance that has the name of a net, so any such
# instance is renamed.
NR == FNR {
  if ($1 == "wire" || $1 == "input" || $1 == "output") {
    name = $NF
    sub(/;$/, "", name)
    if (name == "") name = $(NF - 1)
    declared[name] = 1
  }
  next
}
$1 ~ /^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_[0-9]+$/ && $3 == "();" { dropped++; next }
$1 ~ /^sky130_/ && ($2 in declared) {
  match($0, /^ *[^ ]+ +/)
  $0 = substr($0, 1, RLENGTH + length($2)) "_cell" substr($0, RLENGTH + length($2) + 1)
  renamed++
}
{ print }
END { printf "%d tap and fill instances left out, %d instances renamed\n", dropped, renamed > "/dev/stderr" }
