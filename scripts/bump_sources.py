# Each rail's bumps stand 50 um apart, VSS offset by 25 um in x and y from
# VDD. A 16 um pad on each bump feeds the M9 straps of its rail that it
# covers, at its two edges and its centre.
DIE = (200.34, 229.77)
PAD = 16.0
PITCH = 50.0
RAILS = {
    # first bump, first M9 strap centre and strap ends (um)
    "VDD": ((25.0, 25.0), 7.5, (6.7, 228.3)),
    "VSS": ((0.0, 0.0), 2.5, (1.7, 223.3)),
}
STRAP_PITCH = 10.0

for rail, ((first_x, first_y), strap_first, (strap_low, strap_high)) in RAILS.items():
    print(f"sources.{rail} = [")
    bump_y = first_y
    while bump_y <= DIE[1]:
        bump_x = first_x
        while bump_x <= DIE[0]:
            points = []
            strap = strap_first
            while strap <= DIE[0]:
                if abs(strap - bump_x) <= PAD / 2:
                    for y in (bump_y - PAD / 2, bump_y, bump_y + PAD / 2):
                        y = min(max(y, strap_low), strap_high)
                        if ["M9", strap, y] not in points:
                            points.append(["M9", strap, y])
                strap += STRAP_PITCH
            if points:
                text = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for _, x, y in points)
                print(f"  {text},  # bump ({bump_x:.0f}, {bump_y:.0f})")
            bump_x += PITCH
        bump_y += PITCH
    print("]")
