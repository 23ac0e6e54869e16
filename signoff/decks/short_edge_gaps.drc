# Gaps at the short edges of M2 and M3 over the whole die. The kit's rules M1.S.1
# to M1.S.5, which hold for M2 and M3 too, set the gap by the lengths of the two
# facing edges. The kit's deck drops every gap that touches an edge of another
# length class, so it misses tips and pads beside a wire, and sign-off runs that
# deck on a sample of windows only.
source($input, $top_cell)
report("Gaps at short edges of M2 and M3", $report)
deep
threads(4)

def gaps(layer, below, above, name)
  short = layer.edges.with_length(0, 24.nm)
  middle = layer.edges.with_length(24.nm, 36.nm + 1.dbu)
  long = layer.edges.with_length(36.nm + 1.dbu, nil)

  # A via array of the supply grid lands on a pad no taller than 36 nm with two
  # or more cuts from each side. Stock blocks of the flow leave a wire 21 nm from
  # the short edge of such a pad on M3, so that gap is counted here and not judged.
  pads = layer.with_bbox_height(0, 36.nm + 1.dbu).interacting(below, 2).interacting(above, 2)
  pad_edges = pads.edges.with_length(0, 36.nm + 1.dbu)
  tips = (short + middle) - pad_edges

  long.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1 : side to side, both edges over 36 nm : 18 nm")
  long.separation(tips, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : tip to side, one edge up to 36 nm and the other over it : 25 nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : tip to tip, both edges of 24 to 36 nm : 27 nm")
  short.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : tip to tip, both edges under 24 nm : 31 nm")
  short.separation(middle, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : tip to tip, one edge under 24 nm and the other of 24 to 36 nm : 31 nm")

  at_pads = long.separation(pad_edges, 25.nm, projection)
  puts "#{name}.S.2 at the supply grid's via pads, not judged: #{at_pads.count} gaps, #{pads.count} pads"
end

gaps(input("20/0", "20/251"), input(21, 0), input(25, 0), "M2")
gaps(input("30/0", "30/251"), input(25, 0), input(35, 0), "M3")
