# Copy a SPEF without the first internal net that has a load, and name that net on stderr

/^\*D_NET / {
  in_net = 1
  held = $0 "\n"
  name = $2
  ports = 0
  loads = 0
  next
}

in_net {
  held = held $0 "\n"
  if ($1 == "*P") ports++
  if ($1 == "*I" && $3 == "I") loads++
  if ($1 == "*END") {
    in_net = 0
    if (dropped == "" && ports == 0 && loads > 0) {
      dropped = name
      next
    }
    printf "%s", held
  }
  next
}

{ print }

END {
  if (dropped == "") exit 1
  print dropped > "/dev/stderr"
}
