# Cross widths of routing metal over the whole die. The kit's deck measures rule
# W.3 only on shapes shorter than its maximum width, and sign-off runs that deck
# on a sample of windows, so a long wire or a port of a forbidden width can pass.
source($input, $top_cell)
report("Cross widths of M4 to M7", $report)
deep
threads(4)

# Width across the routing direction, as a multiple of the minimum width: an even
# multiple is forbidden up to the maximum width (rules Mx.W.3 and Mx.W.4)
def even_widths(layer, horizontal, minimum, maximum, rule)
  across = layer.width((maximum + 1) * 1.nm, projection)
  across = horizontal ? across.with_angle(0, both) : across.with_angle(90, both)
  multiples = (2..(maximum / minimum)).step(2).collect { |factor| factor * minimum }
  found = nil
  multiples.each do |width|
    pairs = across.with_distance(width.nm)
    found = found ? found + pairs : pairs
  end
  found.output(rule, "#{rule} : width across the routing direction is an even multiple of #{minimum} nm")
end

# Drawn metal with the port shapes, which the stream writes on datatype 251
even_widths(input("40/0", "40/251"), true, 24, 480, "M4.W.3")
even_widths(input("50/0", "50/251"), false, 24, 480, "M5.W.3")
even_widths(input("60/0", "60/251"), true, 32, 640, "M6.W.3")
even_widths(input("70/0", "70/251"), false, 32, 640, "M7.W.3")
