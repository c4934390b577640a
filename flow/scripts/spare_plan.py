import json
import sys

import numpy as np


def load(path):
    with open(path) as handle:
        return json.load(handle)


def free_spans(row, blocked):
    """free x intervals of one row, after the blocked boxes that overlap it"""
    y0 = row["y"]
    y1 = row["y"] + row["height"]
    cuts = sorted((box[0], box[2]) for box in blocked if box[1] < y1 - 1e-6 and box[3] > y0 + 1e-6)
    spans = []
    start = row["x0"]
    for left, right in cuts:
        if left > start + 1e-6:
            spans.append((start, min(left, row["x1"])))
        start = max(start, right)
    if start < row["x1"] - 1e-6:
        spans.append((start, row["x1"]))
    return [span for span in spans if span[1] > span[0] + 1e-6]


def fits(spans, x, width):
    return any(left - 1e-6 <= x and x + width <= right + 1e-6 for left, right in spans)


class Rows:
    def __init__(self, plan):
        self.rows = sorted(plan["rows"], key=lambda row: (row["y"], row["x0"]))
        self.site = plan["site"]
        self.blocked = [tuple(box) for box in plan["blocked"]]
        self.spans = [free_spans(row, self.blocked) for row in self.rows]
        self.by_y = {}
        for index, row in enumerate(self.rows):
            self.by_y.setdefault(round(row["y"], 4), []).append(index)

    def reserve(self, index, x, width):
        spans = []
        for left, right in self.spans[index]:
            if x + width <= left + 1e-6 or x >= right - 1e-6:
                spans.append((left, right))
                continue
            if x > left + 1e-6:
                spans.append((left, x))
            if x + width < right - 1e-6:
                spans.append((x + width, right))
        self.spans[index] = spans

    def row_at(self, y, x, width):
        for index in self.by_y.get(round(y, 4), []):
            row = self.rows[index]
            if row["x0"] <= x + 1e-6 and x + width <= row["x1"] + 1e-6:
                return index
        return None

    def nearest_spot(self, x, y, widths, radius):
        """lower-left corner, on the site grid, of the closest free block of stacked rows"""
        width = max(widths)
        best = None
        for index, row in enumerate(self.rows):
            dy = abs(row["y"] + len(widths) * row["height"] / 2 - y)
            if dy > radius or (best is not None and dy >= best[0]):
                continue
            for left, right in self.spans[index]:
                low = max(left, x - width / 2 - radius)
                high = min(right - width, x - width / 2 + radius)
                if high < low - 1e-6:
                    continue
                first = int(np.ceil((low - row["x0"]) / self.site - 1e-6))
                last = int(np.floor((high - row["x0"]) / self.site + 1e-6))
                target = (x - width / 2 - row["x0"]) / self.site
                for sites in sorted(range(first, last + 1), key=lambda value: abs(value - target)):
                    candidate = row["x0"] + sites * self.site
                    distance = abs(candidate + width / 2 - x) + dy
                    if distance > radius or (best is not None and distance >= best[0]):
                        break
                    stack = [index]
                    for level in range(1, len(widths)):
                        above = self.row_at(row["y"] + level * row["height"], candidate, widths[level])
                        if above is None:
                            break
                        stack.append(above)
                    if len(stack) < len(widths):
                        continue
                    if all(fits(self.spans[level], candidate, widths[number])
                           for number, level in enumerate(stack)):
                        best = (distance, candidate, stack)
                        break
        return best


def cell_boxes(anchor_x, stack, rows, layout):
    """boxes of each kind's cells in one group"""
    boxes = {}
    for level, cells in enumerate(layout):
        row = rows.rows[stack[level]]
        x = anchor_x
        for name, kind, width in cells:
            boxes.setdefault(kind, []).append((x, row["y"], x + width, row["y"] + row["height"]))
            x += width
    return boxes


def distances(points_x, points_y, boxes):
    """Manhattan distance from each point to the nearest of the boxes"""
    best = np.full(points_x.shape, np.inf)
    for x0, y0, x1, y1 in boxes:
        dx = np.maximum(np.maximum(x0 - points_x, points_x - x1), 0.0)
        dy = np.maximum(np.maximum(y0 - points_y, points_y - y1), 0.0)
        np.minimum(best, dx + dy, out=best)
    return best


def main():
    plan = load(sys.argv[1])
    rows = Rows(plan)
    layout = plan["layout"]
    widths = [sum(cell[2] for cell in cells) for cells in layout]
    limit = plan["limit"]

    # revision pairs first, beside the register block
    revision = plan["revision"]
    spot = rows.nearest_spot(revision["x"], revision["y"], [revision["width"]], 30.0)
    if spot is None:
        sys.exit("no room for the metal revision cells")
    rows.reserve(spot[2][0], spot[1], revision["width"])
    result = {"revision": {"x": spot[1], "row": spot[2][0]}, "groups": []}

    # site centres, every fourth site
    xs = []
    ys = []
    for row in rows.rows:
        count = int(round((row["x1"] - row["x0"]) / rows.site))
        centres = row["x0"] + (np.arange(0, count, 4) + 0.5) * rows.site
        xs.append(centres)
        ys.append(np.full(centres.shape, row["y"] + row["height"] / 2))
    points_x = np.concatenate(xs)
    points_y = np.concatenate(ys)
    kinds = sorted({cell[1] for cells in layout for cell in cells})
    reach = {kind: np.full(points_x.shape, np.inf) for kind in kinds}

    def add_group(x, y, radius):
        spot = rows.nearest_spot(x, y, widths, radius)
        if spot is None:
            return False
        _, anchor, stack = spot
        for level, width in enumerate(widths):
            rows.reserve(stack[level], anchor, width)
        for kind, boxes in cell_boxes(anchor, stack, rows, layout).items():
            np.minimum(reach[kind], distances(points_x, points_y, boxes), out=reach[kind])
        result["groups"].append({"x": anchor, "rows": stack})
        return True

    # staggered lattice
    # points at (i * 2d + (j odd) * d, j * d) keep every point within d of one of them
    spacing = plan["spacing"]
    x_start, y_start, x_end, y_end = plan["core"]
    j = 0
    y = y_start + spacing / 2
    while y < y_end:
        x = x_start + spacing / 2 + (spacing if j % 2 else 0.0)
        while x < x_end:
            add_group(x, y, spacing / 2)
            x += 2 * spacing
        y += spacing
        j += 1

    # groups where any kind is still too far
    for _ in range(200):
        worst = np.max(np.stack([reach[kind] for kind in kinds]), axis=0)
        index = int(np.argmax(worst))
        if worst[index] <= limit:
            break
        if not add_group(points_x[index], points_y[index], 2 * limit):
            sys.exit(f"no room for a spare group near {points_x[index]:.2f} {points_y[index]:.2f}")
    else:
        sys.exit("spare coverage did not converge")

    worst = {kind: float(np.max(reach[kind])) for kind in kinds}
    result["worst"] = worst
    with open(sys.argv[2], "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"spare groups: {len(result['groups'])}, farthest sampled site per kind (um): "
          + ", ".join(f"{kind} {value:.2f}" for kind, value in worst.items()))


if __name__ == "__main__":
    main()
