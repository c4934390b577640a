#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

ORDER_LINE_LIMIT = 3000

SUMMARY = re.compile(r"# cells (\d+) chains (\d+) shortest (\d+) longest (\d+) lockup_latches (\d+)$")
CHAIN = re.compile(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) cells (\d+) lockup_latches (\d+)$")
CELL = re.compile(r"cell (\d+) (\d+) (\S+) (\S+)$")
LATCH = re.compile(r"latch (\d+) (\d+) (\S+) (\S+)$")
UNSCANNED = re.compile(r"unscanned (\S+) (\S+) (\S+)(?: (.+))?$")


class ListError(Exception):
    pass


class Chain:
    def __init__(self, index, scan_in, scan_out, length, lockup_count):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.lockup_count = lockup_count
        self.cells = []
        self.latches = []

    def domains(self):
        crossed = []
        for _, clock in self.cells:
            if not crossed or crossed[-1] != clock:
                crossed.append(clock)
        return crossed


def parse(path):
    summary = None
    chains = []
    unscanned = []
    with open(path) as channel:
        lines = channel.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if line.startswith("#"):
            match = SUMMARY.match(line)
            if match:
                summary = [int(value) for value in match.groups()]
            continue

        match = CHAIN.match(line)
        if match:
            index = int(match.group(1))
            if index != len(chains):
                raise ListError(f"{where}: chain {index} follows chain {len(chains) - 1}")
            chains.append(Chain(index, match.group(2), match.group(3), int(match.group(4)), int(match.group(5))))
            continue

        match = CELL.match(line)
        if match:
            chain = current_chain(chains, int(match.group(1)), where)
            position = int(match.group(2))
            if position != len(chain.cells) + 1:
                raise ListError(f"{where}: cell at position {position} after {len(chain.cells)} cells")
            chain.cells.append((match.group(3), match.group(4)))
            continue

        match = LATCH.match(line)
        if match:
            chain = current_chain(chains, int(match.group(1)), where)
            after = int(match.group(2))
            if after != len(chain.cells) or after == 0:
                raise ListError(f"{where}: latch after position {after}, where {len(chain.cells)} cells stand")
            chain.latches.append((after, match.group(3), match.group(4)))
            continue

        match = UNSCANNED.match(line)
        if match:
            unscanned.append(match.groups())
            continue

        raise ListError(f"{where}: cannot parse: {line}")

    # cross checks
    if summary is None:
        raise ListError(f"{path}: no summary line (# cells N chains N ...)")
    if not chains:
        raise ListError(f"{path}: no chains")
    for chain in chains:
        if len(chain.cells) != chain.length:
            raise ListError(f"{path}: chain {chain.index} lists {len(chain.cells)} cells, its header {chain.length}")
        if len(chain.latches) != chain.lockup_count:
            raise ListError(f"{path}: chain {chain.index} lists {len(chain.latches)} lockup latches, "
                            f"its header {chain.lockup_count}")
    lengths = [chain.length for chain in chains]
    found = [sum(lengths), len(chains), min(lengths), max(lengths), sum(chain.lockup_count for chain in chains)]
    if found != summary:
        raise ListError(f"{path}: the chains give cells, chains, shortest, longest and lockup latches {found}, "
                        f"the summary line {summary}")
    return chains, unscanned


def current_chain(chains, index, where):
    if not chains or chains[-1].index != index:
        raise ListError(f"{where}: line of chain {index} outside that chain's block")
    return chains[-1]


def literal(name):
    return f"``{name}``"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for entry in row[1:]:
            lines.append(f"     - {entry}")
    lines.append("")
    return lines


# inline literals are kept whole on one line
def paragraph(text):
    joined = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
    wrapped = textwrap.wrap(joined, width=116, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in wrapped] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def render(chains, unscanned):
    cells = sum(chain.length for chain in chains)
    lockups = sum(len(chain.latches) for chain in chains)
    lengths = [chain.length for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)

    lines = heading("Scan chains", "=")
    lines += paragraph(
        "This file is generated by ``tools/scan_chain_list.py`` from the chain list of the stitched database, and "
        "``make scan-chain-list`` writes it again.")
    lines += paragraph(
        f"The block has {len(chains)} scan chains with {cells:,} scan cells in all, {min(lengths):,} to "
        f"{max(lengths):,} cells a chain (a spread of {spread:.1%}), and {lockups} lockup latches. Each chain runs "
        "from its ``scan_in`` port to its ``scan_out`` port in the order of placement. Every scan cell inverts the "
        "bit that it shifts, because the cells have only a QN output, and a lockup latch does not, so a chain of "
        "odd length inverts its data.")

    lines += heading("Chains", "-")
    rows = []
    for chain in chains:
        polarity = "inverting" if chain.length % 2 else "non-inverting"
        rows.append([str(chain.index), literal(chain.scan_in), literal(chain.scan_out), f"{chain.length:,}",
                     ", ".join(literal(clock) for clock in chain.domains()), str(len(chain.latches)), polarity])
    lines += table(["Chain", "Scan in", "Scan out", "Cells", "Clock domains in order", "Lockup latches", "Polarity"],
                   rows)

    lines += heading("First and last cells", "-")
    rows = [[str(chain.index), literal(chain.cells[0][0]), literal(chain.cells[-1][0])] for chain in chains]
    lines += table(["Chain", "First cell, next to scan in", "Last cell, next to scan out"], rows, [10, 45, 45])

    lines += heading("Lockup latches", "-")
    if lockups:
        lines += paragraph(
            "A lockup latch, open while its clock is low, stands wherever a chain passes from one clock domain to "
            "the other. It is clocked by the domain of the cell before it.")
        rows = []
        for chain in chains:
            for after, name, clock in chain.latches:
                rows.append([str(chain.index), str(after), literal(name), literal(clock)])
        lines += table(["Chain", "After cell", "Latch", "Clock"], rows)
    else:
        lines += paragraph("No chain changes clock domain, so the chains have no lockup latches.")

    lines += heading("Unscanned flip-flops", "-")
    if unscanned:
        with_reason = any(reason for _, _, _, reason in unscanned)
        lines += paragraph(f"{len(unscanned)} flip-flops are not scanned.")
        rows = []
        for name, master, clock, reason in unscanned:
            row = [literal(name), literal(master), literal(clock)]
            if with_reason:
                row.append(reason or "")
            rows.append(row)
        header = ["Instance", "Cell", "Clock"] + (["Reason"] if with_reason else [])
        lines += table(header, rows)
    else:
        lines += paragraph("Every flip-flop is scanned.")

    lines += heading("Cell order", "-")
    order_lines = cells + lockups + 2 * len(chains)
    if order_lines <= ORDER_LINE_LIMIT:
        for chain in chains:
            lines += [f"Chain {chain.index}, from ``{chain.scan_in}``:", "", "::", ""]
            latches = {after: (name, clock) for after, name, clock in chain.latches}
            for position, (name, clock) in enumerate(chain.cells, 1):
                lines.append(f"   {position:5d} {name} {clock}")
                if position in latches:
                    lines.append(f"         latch {latches[position][0]} {latches[position][1]}")
            lines.append("")
    else:
        lines += paragraph(
            f"The full order of the {cells:,} cells would take about {order_lines:,} lines and is left out here. It "
            "stands in the chain list that ``flow/scripts/scan_stitch.tcl`` writes at the scan stitch stage "
            "(``scan_chains.txt`` in the build folder), one line a cell.")
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="scan chain list of the stitched database as reStructuredText")
    parser.add_argument("chains", help="chain list written by flow/scripts/scan_stitch.tcl")
    parser.add_argument("output", help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        chains, unscanned = parse(arguments.chains)
    except (ListError, OSError) as error:
        print(f"scan_chain_list: {error}")
        print("FAIL")
        return 1

    with open(arguments.output, "w") as channel:
        channel.write(render(chains, unscanned))
    print(f"scan_chain_list: {len(chains)} chains, {sum(chain.length for chain in chains):,} cells, "
          f"{len(unscanned)} unscanned flip-flops; written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
