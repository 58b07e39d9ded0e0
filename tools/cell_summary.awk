# Cell and area summary of a gatesyn cell report

$1 ~ /^[0-9]+$/ && $3 ~ /^(sg13g2_|RM_)/ {
  cells += $1
  area += $2
  if ($3 ~ /^RM_/) { macros += $1; macro_area += $2 }
  else if ($3 ~ /^sg13g2_(buf|tie)/) { buffers += $1; buffer_area += $2 }
  if ($3 ~ /^sg13g2_s?df/) { flops += $1; flop_area += $2 }
  if ($3 ~ /^sg13g2_s?lgcp/) gates += $1
}

$1 == "worst" && $2 == "slack" { slack = $3 }

END {
  printf "cells %d\n", cells
  printf "cells_without_buffers_and_ties %d\n", cells - buffers
  printf "macros %d\n", macros
  printf "registers %d\n", flops
  printf "clock_gates %d\n", gates
  printf "standard_cell_area_um2 %.1f\n", area - macro_area
  printf "register_area_um2 %.1f\n", flop_area
  printf "macro_area_um2 %.1f\n", macro_area
  printf "worst_slack_ns %s\n", slack
}
