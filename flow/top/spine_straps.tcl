# Spine M6 straps

# Strap width, gap from each strap to the other rail's strap, pair pitch and offset of the first strap
# The second rail's strap lies half a pitch from the first. Pairs 0.096 um apart left no M6 track in some spine
# rows, and the global router moved clock nets with an edge there off the trunk layers (top-trunk-probe-1).
set m6_strap_width 0.288
set m6_strap_spacing 2.412
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
