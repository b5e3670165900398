#!/usr/bin/env python3
import re
import sys

# The router names via rules (viagen45 and so on) that the kit's technology LEF does not
# define, and OpenROAD refuses such a DEF. Each via becomes explicit rectangles instead.
GENERATED = re.compile(
    r"^(\s*- \S+)\s+\+ VIARULE \S+\s+\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+"
    r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)\s*;")


def fixed_via(match):
    head = match.group(1)
    cut_x, cut_y = int(match.group(2)), int(match.group(3))
    bottom, cut, top = match.group(4), match.group(5), match.group(6)
    space_x, space_y = int(match.group(7)), int(match.group(8))
    bottom_x, bottom_y, top_x, top_y = (int(match.group(n)) for n in range(9, 13))
    rows, columns = int(match.group(13)), int(match.group(14))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [
        f"+ RECT {bottom} ( {-width // 2 - bottom_x} {-height // 2 - bottom_y} ) ( {width // 2 + bottom_x} {height // 2 + bottom_y} )",
        f"+ RECT {top} ( {-width // 2 - top_x} {-height // 2 - top_y} ) ( {width // 2 + top_x} {height // 2 + top_y} )"]
    for row in range(rows):
        for column in range(columns):
            x = -width // 2 + column * (cut_x + space_x)
            y = -height // 2 + row * (cut_y + space_y)
            shapes.append(f"+ RECT {cut} ( {x} {y} ) ( {x + cut_x} {y + cut_y} )")
    return head + "\n      " + "\n      ".join(shapes) + " ;"


def main(source, target):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = GENERATED.match(line)
            writer.write(fixed_via(match) + "\n" if match else line)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
