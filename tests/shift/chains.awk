# Chain table for the shift bench

function netlist_name(name) {
  gsub(/\\/, "", name)
  return "\\" name " "
}

FNR == 1 { level++ }

# Collect chains
$1 == "chain" {
  chain = $2
  expected[level, chain] = $4
  if (level == 1) { eu_chains++ } else { top_chains++; top_chain[top_chains - 1] = chain }
  next
}
NF == 1 {
  count[level, chain]++
  flop[level, chain, count[level, chain] - 1] = netlist_name($1)
}

END {
  if (eu_chains != 6 || top_chains != 4) {
    printf "chains.awk: %d partition and %d top chains, expected 6 and 4\n", eu_chains, top_chains > "/dev/stderr"
    exit 1
  }
  for (key in expected) {
    if (count[key] != expected[key]) {
      split(key, part, SUBSEP)
      printf "chains.awk: chain %s lists %d flops, its header says %d\n", part[2], count[key], expected[key] > "/dev/stderr"
      exit 1
    }
  }

  # Size the channels
  longest = 0
  for (c = 0; c < 10; c++) {
    length_of[c] = c < 6 ? 4 * count[1, c] : count[2, top_chain[c - 6]]
    if (length_of[c] > longest) longest = length_of[c]
  }
  printf "localparam int LONGEST = %d;\n", longest
  printf "localparam int CHANNEL_LENGTH [10] = '{"
  for (c = 0; c < 10; c++) printf "%d%s", length_of[c], c < 9 ? ", " : "};\n"
  printf "localparam int PARTITION_CHAIN_LENGTH [6] = '{"
  for (c = 0; c < 6; c++) printf "%d%s", count[1, c], c < 5 ? ", " : "};\n"
  printf "\n"

  # Probe one flop clock in each group, in shift order
  printf "wire [4:0] group_flop_clock;\n"
  for (eu = 0; eu < 4; eu++) {
    printf "assign group_flop_clock[%d] = dut.u_eu%d.%s.CLK;\n", 3 - eu, eu, flop[1, 0, 0]
  }
  printf "assign group_flop_clock[4] = dut.%s.CLK;\n\n", flop[2, top_chain[0], 0]

  # Read every flop in channel order
  printf "task automatic read_flops(output logic [LONGEST-1:0] value [10]);\n"
  printf "  for (int channel = 0; channel < 10; channel++) value[channel] = 'x;\n"
  for (c = 0; c < 6; c++) {
    position = 0
    for (eu = 0; eu < 4; eu++) {
      for (k = 0; k < count[1, c]; k++) {
        printf "  value[%d][%d] = dut.u_eu%d.%s.QN;\n", c, position++, eu, flop[1, c, k]
      }
    }
  }
  for (c = 6; c < 10; c++) {
    chain = top_chain[c - 6]
    if (chain != c) {
      printf "chains.awk: top chain %d found where channel %d belongs\n", chain, c > "/dev/stderr"
      exit 1
    }
    for (k = 0; k < count[2, chain]; k++) {
      printf "  value[%d][%d] = dut.%s.QN;\n", c, k, flop[2, chain, k]
    }
  }
  printf "endtask\n"
}
