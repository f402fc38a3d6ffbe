# Flat sessions across the levels

import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
LEVELS = ["rmf_top", "rmf_part"]
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Kit views of each corner, cells and SRAMs
# The kit characterizes its SRAMs at -55 C for the fast corner, where the
# cells are at -40 C. The flow reads the same pair.
CORNER_VIEWS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}


class SessionError(Exception):
    pass


def liberty_files(corner):
    cells, srams = CORNER_VIEWS[corner]
    files = [os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{cells}.lib")]
    files += [os.path.join(KIT, "sg13g2_sram", "lib", f"{sram}_{srams}.lib") for sram in SRAMS]
    return files


def add_input_arguments(parser, corners):
    parser.add_argument("--levels", nargs="+", default=LEVELS,
                        help="levels, the top first and then the blocks that it instantiates")
    parser.add_argument("--netlist", nargs="+",
                        help="final netlist of each level, in the order of --levels (default build/LEVEL/final.v)")
    parser.add_argument("--spef", nargs="+",
                        help="parasitics of each level, in the order of --levels, with {corner} in the name "
                             "(default build/LEVEL/final.{corner}.spef)")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics")
    parser.add_argument("--placed", action="store_true",
                        help="take each level's placed database, with wires estimated from placement")
    parser.add_argument("--corners", nargs="+", default=corners, choices=sorted(CORNER_VIEWS),
                        help=f"corners, one session each (default {' '.join(corners)})")
    parser.add_argument("--jobs", type=int, default=4, help="sessions that run at once")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of a session in seconds")


def placed_views(levels, out_dir, say):
    """Write the netlist and estimated parasitics of each placed level."""
    os.makedirs(out_dir, exist_ok=True)
    for level in levels:
        database = os.path.join("build", level, "place.odb")
        if not os.path.isfile(database):
            raise SessionError(f"no placed database {database}")
        netlist = os.path.join(out_dir, f"{level}.v")
        spef = os.path.join(out_dir, f"{level}.spef")
        if all(os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(database)
               for path in (netlist, spef)):
            say(f"{netlist} and {spef} are newer than {database}")
            continue
        say(f"writing the placed views of {level} from {database}")
        log = os.path.join(out_dir, f"{level}.log")
        environment = dict(os.environ, LEVEL=level, OUT_DIR=out_dir)
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", "-log", log,
                                 "scripts/flat_timing/placed_views.tcl"],
                                env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not (os.path.isfile(netlist) and os.path.isfile(spef)):
            raise SessionError(f"openroad failed on {database}, see {log}")


def design_inputs(args, say):
    """Return the netlists, the parasitics of every corner and a line on each level, all checked to exist."""
    if not os.path.isdir(KIT):
        raise SessionError(f"no IHP SG13G2 views under {KIT} (is PDK_ROOT set?)")
    if args.placed:
        placed_dir = os.path.join("build", "hier", "placed")
        placed_views(args.levels, placed_dir, say)
        netlists = [os.path.join(placed_dir, f"{level}.v") for level in args.levels]
        spefs = [] if args.no_spef else [os.path.join(placed_dir, f"{level}.spef") for level in args.levels]
        if spefs:
            say("parasitics are estimated from placement, the same for every corner")
    else:
        netlists = args.netlist or [os.path.join("build", level, "final.v") for level in args.levels]
        spefs = [] if args.no_spef else \
            (args.spef or [os.path.join("build", level, "final.{corner}.spef") for level in args.levels])
    if len(netlists) != len(args.levels) or (spefs and len(spefs) != len(args.levels)):
        raise SessionError(f"give one netlist and one SPEF for each of the levels {' '.join(args.levels)}")
    if not spefs:
        say("no parasitics: every wire is timed as zero delay and load")

    missing = [path for path in netlists if not os.path.isfile(path)]
    parasitics = {}
    for corner in args.corners:
        libs = liberty_files(corner)
        missing += [path for path in libs if not os.path.isfile(path)]
        pairs = []
        for level, pattern in zip(args.levels, spefs):
            path = pattern.replace("{corner}", corner)
            if not os.path.isfile(path):
                missing.append(path)
            pairs += [level, path]
        parasitics[corner] = pairs
    if missing:
        raise SessionError(f"missing {', '.join(sorted(set(missing)))}")
    inputs = []
    for index, (level, path) in enumerate(zip(args.levels, netlists)):
        source = spefs[index] if spefs else "none"
        if args.placed and spefs:
            source += ", estimated from placement"
        inputs.append(f"{level}: netlist {path}, parasitics {source}")
        say(inputs[-1])
    return netlists, parasitics, inputs


def is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def format_table(rows):
    """Align a table whose first row is the heading, numbers to the right."""
    def number(text):
        return is_number(text) or text == "none"
    columns = list(zip(*[[str(cell) for cell in row] for row in rows]))
    widths = [max(len(cell) for cell in column) for column in columns]
    right = [all(number(cell) for cell in column[1:]) for column in columns]
    return "\n".join("  ".join(cell.rjust(width) if align else cell.ljust(width)
                               for cell, width, align in zip(row, widths, right)).rstrip()
                     for row in zip(*columns))


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def write_session(path, title, settings, script):
    """Write a session's settings and the script it sources."""
    with open(path, "w") as handle:
        handle.write(f"# Generated by {os.path.relpath(sys.argv[0], ROOT)}: {title}\n\n")
        for key, value in settings.items():
            text = tcl_list(value) if isinstance(value, list) else "{" + str(value) + "}"
            handle.write(f"set flat({key}) {text}\n")
        handle.write(f"source {script}\n")


def read_result(path):
    """Read a session's figures, one key and its values a line, closed by 'end'."""
    if not os.path.isfile(path):
        raise SessionError(f"no result file {path}")
    lines = {}
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise SessionError(f"{path} is cut short")
    for row in rows[:-1]:
        lines.setdefault(row[0], []).append(row[1:])
    return lines


def run_sessions(sessions, jobs, timeout, say):
    """Run sta on each session file, several at once, and read their results.

    Each session is a (name, folder) pair whose folder holds session.tcl.
    Returns {name: result} or raises SessionError for the first that failed.
    """
    def run(name, folder):
        log = os.path.join(folder, "sta.log")
        say(f"{name}: started, log {log}")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                         os.path.join(folder, "session.tcl")],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return name, f"timed out after {timeout} s, see {log}"
        with open(log, errors="replace") as handle:
            text = handle.read()
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        if result.returncode != 0 or errors:
            reason = errors[0] if errors else f"sta stopped with exit code {result.returncode}"
            return name, f"{reason}, see {log}"
        return name, None

    if shutil.which("sta") is None:
        raise SessionError("sta is not on PATH")
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        for name, failure in pool.map(lambda session: run(*session), sessions):
            if failure:
                failures.append(f"{name}: {failure}")
            else:
                say(f"{name}: done")
    if failures:
        raise SessionError("; ".join(failures))
    return {name: read_result(os.path.join(folder, "result.txt")) for name, folder in sessions}
