#!/usr/bin/env python3
import math

FIRST = 6
LAST = 10


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def table(name, angle_function):
    lines = [f"    function automatic int {name}(int orientations, int k);"]
    lines.append("        case (orientations)")
    for count in range(FIRST, LAST + 1):
        values = [round_away(1024 * angle_function(2 * math.pi * k / count)) for k in range(count)]
        lines.append(f"            {count}: case (k)")
        for k, value in enumerate(values):
            lines.append(f"                {k}: return {value};")
        lines.append("                default: return 0;")
        lines.append("            endcase")
    lines.append("            default: return 0;")
    lines.append("        endcase")
    lines.append("    endfunction")
    return "\n".join(lines)


print(table("steer_cos", math.cos))
print()
print(table("steer_sin", math.sin))
