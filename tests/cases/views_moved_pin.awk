# u_valid leaves the north edge for the west edge, on the west pins' layer
$1 == "PIN" && $2 == "u_valid" { moving = 1 }
moving && $1 == "LAYER" { sub(/met2/, "met3") }
moving && $1 == "RECT" { $0 = "        RECT 0.000 900.000 2.000 900.300 ;" }
$1 == "END" && $2 == "u_valid" { moving = 0 }
{ print }
