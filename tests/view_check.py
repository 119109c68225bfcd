#!/usr/bin/env python3
# ============================================================================
# view_check.py : partition views against flat timing, every pin
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402  (the kit's file lists)

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_DIR = flat_timing.LIBERTY_DIR

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "FF"]
STREAMS = ["u_stream0", "u_stream1", "u_stream2", "u_stream3"]
CLOCK_PIN = "clk"
PATHS = 100
SESSION_TIMEOUT_S = 2400
MAX_THREADS = 4

# On every path through a partition pin the top's slack on the views may
# be at most 0.5 ps above flat timing's and at most 5 ps below it.
OPTIMISM_PS = 0.5
PESSIMISM_PS = 5.0

PHYSICAL_CELLS = flat_timing.PHYSICAL_CELLS


# ------------------------------------------------------------ sessions
def view_folder(views, mode):
    """A mode's own views where the partition has them, else the one set
    that serves every mode."""
    if any((views / other).is_dir() for other in MODES):
        return views / mode
    return views


def liberty(kind, mode, corner, views):
    files = flat_timing.liberty_files(corner)
    if kind == "views":
        files = [file for file in files if file.name != "fakeram7_128x64.lib"]
        files.append(view_folder(views, mode) / f"cdeq_stream_{corner.lower()}.lib")
    return files


def run_session(kind, mode, corner, setting, targets=None, tag="", pin_paths=None):
    prefix = setting["work"] / f"{kind}{tag}_{mode}_{corner}"
    if setting["reuse"] and Path(f"{prefix}.result").exists():
        return prefix, 0, 0.0
    environment = dict(os.environ,
                       CHECK_KIND=kind,
                       CHECK_MODE=mode,
                       CHECK_PREFIX=str(prefix),
                       CHECK_STREAMS=" ".join(STREAMS),
                       CHECK_CLOCK_PIN=CLOCK_PIN,
                       CHECK_PATHS=str(0 if pin_paths else PATHS),
                       CHECK_PIN_PATHS=str(pin_paths or ""),
                       CHECK_LIBERTY=" ".join(str(file) for file in liberty(kind, mode, corner, setting["views"])),
                       CHECK_STREAM_NETLIST=str(setting["stream_netlist"]),
                       CHECK_TOP_NETLIST=str(setting["top_netlist"]),
                       CHECK_TOP_SPEF=str(setting["top_spef"][corner]),
                       CHECK_STREAM_SPEF=str(setting["stream_spef"][corner]),
                       CHECK_SDC=str(ROOT / "constraints" / f"rishi_cdeq.{mode}.sdc"),
                       CHECK_TARGETS=str(targets or ""),
                       CHECK_REFERENCES=str(setting["work"] / f"views_{mode}_{corner}.result"),
                       CHECK_FRAME=str(setting["work"] / f"frame_{mode}_{corner}.result"))
    for stale in prefix.parent.glob(prefix.name + ".*"):
        if stale.is_dir():
            shutil.rmtree(stale)
        else:
            stale.unlink()
    started = time.monotonic()
    try:
        with open(f"{prefix}.log", "w") as log:
            finished = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                       str(ROOT / "tests" / "view_check.tcl")],
                                      cwd=ROOT, env=environment, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        status = finished.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return prefix, status, time.monotonic() - started


def run_frame(mode, corner, setting):
    """The partition's clock leaf pins in the views' own frame (view_frame.tcl)."""
    prefix = setting["work"] / f"frame_{mode}_{corner}"
    if not (setting["reuse"] and Path(f"{prefix}.result").exists()):
        environment = dict(os.environ,
                           CHECK_PREFIX=str(prefix),
                           CHECK_CLOCK_PIN=CLOCK_PIN,
                           CHECK_LIBERTY=" ".join(str(file) for file in liberty("flat", mode, corner,
                                                                                  setting["views"])),
                           CHECK_STREAM_NETLIST=str(setting["stream_netlist"]),
                           CHECK_STREAM_SPEF=str(setting["stream_spef"][corner]),
                           CHECK_STREAM_SDC=str(view_folder(setting["views"], mode) / "sdc" /
                                                f"cdeq_stream.{mode}.sdc"))
        with open(f"{prefix}.log", "w") as log:
            subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                            str(ROOT / "tests" / "view_frame.tcl")],
                           cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                           timeout=SESSION_TIMEOUT_S)
    lines = Path(f"{prefix}.result").read_text().splitlines() if Path(f"{prefix}.result").exists() else []
    frames = {}
    problems = []
    for line in lines:
        words = line.split()
        if words[:1] == ["frame"] and len(words) == 4:
            frames[words[1]] = (float(words[2]), float(words[3]))
        elif words != ["done"]:
            problems.append(f"frame line not parsed: {line}")
    if "done" not in lines:
        problems.append(f"frame session did not finish ({prefix}.log)")
    if not frames:
        problems.append(f"frame session gave no leaf pin")
    return frames, problems


def slack(text):
    return None if text == "inf" else float(text)


def read_session(prefix, status):
    """Pins, paths and targets of a session, and the reasons it fails."""
    problems = []
    if status != 0:
        problems.append(f"session ended with {status}")
    log = Path(f"{prefix}.log")
    lines = log.read_text().splitlines() if log.exists() else []
    if "view_check: done" not in lines:
        problems.append("session did not finish")
    for line in lines:
        if line.startswith("Error") or line.startswith("[ERROR"):
            problems.append(f"log: {line}")
        found = re.search(r"module (\S+) not found", line)
        if found and not PHYSICAL_CELLS.match(found.group(1)):
            problems.append(f"no view of {found.group(1)}")
    data = {"pins": {}, "paths": [], "targets": {}, "clocks": [], "references": {}, "released": None,
            "unannotated": None, "moved": None, "pin_paths": {}}
    result = Path(f"{prefix}.result")
    finished = False
    for line in result.read_text().splitlines() if result.exists() else []:
        words = line.split()
        try:
            if words == ["done"]:
                finished = True
            elif words[0] in ("released", "unannotated", "moved") and len(words) == 2:
                data[words[0]] = int(words[1])
            elif words[0] == "unannotated_driver" and len(words) == 2:
                problems.append(f"driver without parasitics: {words[1]}")
            elif words[0] == "reference" and len(words) == 3:
                data["references"][words[1]] = words[2]
            elif words[0] == "clock" and len(words) == 2:
                data["clocks"].append(words[1])
            elif words[0] == "pin" and len(words) == 6:
                data["pins"][words[1]] = (words[2], int(words[3]), slack(words[4]), slack(words[5]))
            elif words[0] == "pin_path" and len(words) == 4:
                if "none" in words[2:]:
                    problems.append(f"pin {words[1]} not found for its path search")
                else:
                    data["pin_paths"][words[1]] = (slack(words[2]), slack(words[3]))
            elif words[0] == "path" and len(words) == 4 and words[1] in ("setup", "hold"):
                data["paths"].append((words[1], words[3], slack(words[2])))
            elif words[0] == "target" and len(words) >= 4 and words[1] in ("setup", "hold"):
                if words[2] == "none":
                    data["targets"][(words[1], words[3])] = None
                    problems.append(f"no counterpart of {words[1]} path {words[3]}: {' '.join(words[4:])}")
                else:
                    data["targets"][(words[1], words[3])] = slack(words[2])
            else:
                raise ValueError
        except ValueError:
            problems.append(f"result line not parsed: {line}")
    if not finished:
        problems.append("result not complete")
    if data["unannotated"] is None:
        problems.append("no parasitic annotation count")
    if data["moved"] is None:
        problems.append("no count of budgets moved to the views' frame")
    if not data["pins"]:
        problems.append("no partition pin")
    return data, problems


# ------------------------------------------------------------ comparison
def compare_pins(views, flat):
    """Per pin and check: views minus flat, breaches and pins without a
    counterpart."""
    rows = []
    failures = []
    for name in sorted(set(views) | set(flat)):
        if name not in views or name not in flat:
            failures.append(f"pin {name} only {'on the views' if name in views else 'flat'}")
            continue
        if views[name][0] != flat[name][0]:
            failures.append(f"pin {name} is {views[name][0]} on the views, {flat[name][0]} flat")
        for index, check in [(2, "setup"), (3, "hold")]:
            on_views, on_flat = views[name][index], flat[name][index]
            if on_views is None and on_flat is None:
                continue
            if on_views is None or on_flat is None:
                failures.append(f"pin {name} {check}: timed only {'flat' if on_views is None else 'on the views'}")
                continue
            difference = on_views - on_flat
            rows.append((name, check, on_views, on_flat, difference))
            if difference > OPTIMISM_PS:
                failures.append(f"pin {name} {check}: views {on_views:.1f} ps, flat {on_flat:.1f} ps, "
                                f"optimistic by {difference:.1f} ps")
            elif difference < -PESSIMISM_PS:
                failures.append(f"pin {name} {check}: views {on_views:.1f} ps, flat {on_flat:.1f} ps, "
                                f"pessimistic by {-difference:.1f} ps")
    return rows, failures


def match_paths(views, flat):
    """Both sessions' worst paths, each with its counterpart's slack."""
    matched = {}
    for source, other, side in [(views, flat, 0), (flat, views, 1)]:
        for check, key, value in source["paths"]:
            entry = matched.setdefault((check, key), [None, None])
            entry[side] = value
    for (check, key), entry in matched.items():
        for side, data in [(0, views), (1, flat)]:
            if entry[side] is None and (check, key) in data["targets"]:
                entry[side] = data["targets"][(check, key)]
    return matched


def write_paths(out, mode, corner, matched):
    lines = []
    for check in ["setup", "hold"]:
        entries = [(key, values) for (kind, key), values in matched.items() if kind == check]
        entries.sort(key=lambda item: min(value for value in item[1] if value is not None)
                     if any(value is not None for value in item[1]) else 1e30)
        lines.append(f"{mode} {corner} {check}: the worst paths through partition pins on the views "
                     f"and flat, times in ps")
        lines.append(f"{'views':>9} {'flat':>9} {'diff':>7}  start | partition pins | end")
        for key, (on_views, on_flat) in entries[:PATHS]:
            text = [f"{value:9.1f}" if value is not None else f"{'none':>9}" for value in (on_views, on_flat)]
            difference = f"{on_views - on_flat:7.1f}" if None not in (on_views, on_flat) else f"{'-':>7}"
            lines.append(f"{text[0]} {text[1]} {difference}  {key.replace('|', ' | ')}")
        lines.append("")
    out.write_text("\n".join(lines))


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="partition views against flat timing at every pin")
    parser.add_argument("--top-build", required=True, help="build folder of the top")
    parser.add_argument("--stream-build", required=True, help="build folder of the partition")
    parser.add_argument("--views", help="folder of the partition's Liberty views, "
                                        "by default the views of the partition's build folder")
    parser.add_argument("--work", default="build/view_check/{top}")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true",
                        help="read the sessions of an earlier run in the work folder again")
    parser.add_argument("--optimism-only", action="store_true",
                        help="hold the views to the optimism limit alone, as the hand-off does")
    arguments = parser.parse_args()
    if arguments.optimism_only:
        global PESSIMISM_PS
        PESSIMISM_PS = float("inf")
    if arguments.jobs > MAX_THREADS:
        parser.error(f"at most {MAX_THREADS} sessions of one thread")

    top = ROOT / arguments.top_build
    stream = ROOT / arguments.stream_build
    views = ROOT / arguments.views if arguments.views else stream / "views"
    work = ROOT / arguments.work.format(top=top.name)
    work.mkdir(parents=True, exist_ok=True)
    signoff = ROOT / "build" / "signoff"
    setting = {
        "work":           work,
        "reuse":          arguments.reuse,
        "views":          views,
        "top_netlist":    top / "final" / "rishi_cdeq.v",
        "stream_netlist": stream / "final" / "cdeq_stream.v",
        "top_spef":       {corner: signoff / top.name / "parasitics" / f"{corner}.spef"
                           for corner in arguments.corners},
        "stream_spef":    {corner: signoff / stream.name / "parasitics" / f"{corner}.spef"
                           for corner in arguments.corners},
    }
    needed = [setting["top_netlist"], setting["stream_netlist"]]
    needed += list(setting["top_spef"].values()) + list(setting["stream_spef"].values())
    for corner in arguments.corners:
        for mode in arguments.modes:
            needed += liberty("views", mode, corner, views) + liberty("flat", mode, corner, views)
    missing = sorted({str(path) for path in needed if not path.exists()})
    if missing:
        for path in missing:
            print(f"  missing {path}")
        print("FAIL view check")
        return 1
    print(f"top netlist        {setting['top_netlist']}")
    print(f"partition netlist  {setting['stream_netlist']}")
    if any(view_folder(views, mode) != views for mode in arguments.modes):
        print(f"partition views    {views}/<mode>, one set for each mode")
    else:
        print(f"partition views    {views}, one set for every mode")
    for corner in arguments.corners:
        print(f"{corner} wires           {setting['top_spef'][corner]}, {setting['stream_spef'][corner]}")

    runs = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    started = time.monotonic()

    def sessions(kind, tag="", targets=None, pin_paths=None, chosen=None):
        chosen = runs if chosen is None else chosen
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(run_session, kind, mode, corner, setting,
                                targets and targets.get((mode, corner)), tag,
                                pin_paths and pin_paths.get((mode, corner)))
                    for mode, corner in chosen]
            return {run: job.result() for run, job in zip(chosen, jobs)}

    def target_file(run, data, skip, tag):
        keys = sorted({(check, key) for check, key, _ in data["paths"]} - skip)
        if not keys:
            return None
        path = work / f"targets{tag}_{run[0]}_{run[1]}.txt"
        path.write_text("".join(f"{check} {key}\n" for check, key in keys))
        return path

    # Views first; flat timing then also finds the views' worst paths, and
    # a second session on the views finds flat timing's.
    failures = []
    results = {}
    first = sessions("views")
    for run, (prefix, status, seconds) in first.items():
        data, problems = read_session(prefix, status)
        results[run] = {"views": data, "seconds": seconds}
        failures += [f"{run[0]} {run[1]} views: {problem}" for problem in problems]
    targets = {run: target_file(run, results[run]["views"], set(), "_flat") for run in runs}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        frame_jobs = {run: pool.submit(run_frame, run[0], run[1], setting) for run in runs}
    for run, job in frame_jobs.items():
        frames, problems = job.result()
        failures += [f"{run[0]} {run[1]} frame: {problem}" for problem in problems]
        for name, (early, late) in sorted(frames.items()):
            print(f"{run[0]} {run[1]} frame: {CLOCK_PIN} reaches {name} {early:.2f} ps early, "
                  f"{late:.2f} ps late in the partition's own session")
    second = sessions("flat", targets=targets)
    for run, (prefix, status, seconds) in second.items():
        data, problems = read_session(prefix, status)
        results[run]["flat"] = data
        results[run]["seconds"] += seconds
        failures += [f"{run[0]} {run[1]} flat: {problem}" for problem in problems]
    targets = {}
    for run in runs:
        own = {(check, key) for check, key, _ in results[run]["views"]["paths"]}
        targets[run] = target_file(run, results[run]["flat"], own, "_views")
    if any(targets.values()):
        third = sessions("views", tag="_paths", targets=targets)
        for run, (prefix, status, seconds) in third.items():
            if not targets[run]:
                continue
            data, problems = read_session(prefix, status)
            results[run]["views"]["targets"].update(data["targets"])
            results[run]["seconds"] += seconds
            failures += [f"{run[0]} {run[1]} views: {problem}" for problem in problems]

    # Pins whose vertex slacks breach the limits are timed by their worst
    # path on both sides, and those slacks replace the vertex slacks.
    pin_paths = {}
    for run in runs:
        flat_pins = results[run].get("flat", {"pins": {}})["pins"]
        rows, _ = compare_pins(results[run]["views"]["pins"], flat_pins)
        names = sorted({name for name, check, on_views, on_flat, difference in rows
                        if difference > OPTIMISM_PS or difference < -PESSIMISM_PS})
        if names:
            pin_paths[run] = work / f"pin_paths_{run[0]}_{run[1]}.txt"
            pin_paths[run].write_text("".join(f"{name}\n" for name in names))
    retimed = 0
    if pin_paths:
        for kind in ["views", "flat"]:
            fourth = sessions(kind, tag="_pins", pin_paths=pin_paths, chosen=sorted(pin_paths))
            for run, (prefix, status, seconds) in fourth.items():
                data, problems = read_session(prefix, status)
                results[run]["seconds"] += seconds
                failures += [f"{run[0]} {run[1]} {kind} pin paths: {problem}" for problem in problems]
                asked = pin_paths[run].read_text().split()
                for name in asked:
                    if name not in data["pin_paths"]:
                        failures.append(f"{run[0]} {run[1]} {kind}: pin {name} not timed by paths")
                        continue
                    direction, count, *_ = results[run][kind]["pins"][name]
                    results[run][kind]["pins"][name] = (direction, count) + data["pin_paths"][name]
                    retimed += kind == "flat"

    # ------------------------------------------------------------ pins
    summary = []
    report = []
    compared_total = 0
    for run in runs:
        mode, corner = run
        views_data = results[run]["views"]
        flat_data = results[run].get("flat", {"pins": {}})
        rows, problems = compare_pins(views_data["pins"], flat_data["pins"])
        failures += [f"{mode} {corner}: {problem}" for problem in problems]
        compared = {name for name, *_ in rows}
        compared_total += len(compared)
        line = {"mode": mode, "corner": corner, "pins": len(compared),
                "untimed": len(views_data["pins"]) - len(compared)}
        for check in ["setup", "hold"]:
            chosen = [row for row in rows if row[1] == check]
            if not chosen:
                failures.append(f"{mode} {corner}: no {check} slack through any partition pin")
                continue
            line[check] = (min(row[2] for row in chosen), min(row[3] for row in chosen))
        if rows:
            line["optimism"] = max(rows, key=lambda row: row[4])
            line["pessimism"] = min(rows, key=lambda row: row[4])
        summary.append(line)
        report.append(f"{mode} {corner}: views minus flat at each partition pin, times in ps")
        report += [f"{name:36} {check:5} {on_views:9.1f} {on_flat:9.1f} {difference:7.1f}"
                   for name, check, on_views, on_flat, difference in rows]
        report.append("")
        matched = match_paths(views_data, flat_data) if "paths" in flat_data else {}
        write_paths(work / f"paths_{mode}_{corner}.txt", mode, corner, matched)
        for (check, key), values in matched.items():
            if None in values:
                failures.append(f"{mode} {corner}: {check} path {key} has no counterpart "
                                f"{'on the views' if values[0] is None else 'flat'}")
    (work / "pins.txt").write_text("\n".join(report))

    # ------------------------------------------------------------ table
    print(f"\nWorst slack through the partition pins, ps (setup / hold), and views minus flat")
    print(f"{'mode':8} {'corner':6} {'pins':>5} {'views':>15} {'flat':>15} "
          f"{'optimism':>9} {'pessimism':>10}  where (largest optimism; largest pessimism)")
    for line in summary:
        if "setup" not in line or "hold" not in line:
            print(f"{line['mode']:8} {line['corner']:6} {line['pins']:5d} {'no result':>15}")
            continue
        views_text = f"{line['setup'][0]:+.1f} / {line['hold'][0]:+.1f}"
        flat_text = f"{line['setup'][1]:+.1f} / {line['hold'][1]:+.1f}"
        most, least = line["optimism"], line["pessimism"]
        print(f"{line['mode']:8} {line['corner']:6} {line['pins']:5d} {views_text:>15} {flat_text:>15} "
              f"{most[4]:+9.1f} {least[4]:+10.1f}  {most[0]} {most[1]}; {least[0]} {least[1]}")
    print(f"\nPins compared: {compared_total} over {len(runs)} modes and corners, each with setup "
          f"or hold slack on both sides; pins on no timed path are left out and counted in "
          f"{work / 'pins.txt'}.")
    clocks = sorted({name for run in runs for name in results[run]["views"]["clocks"]})
    print(f"Pins timed by their worst path on both sides, because their vertex slacks breached "
          f"the limits: {retimed} pin-runs, listed in {work}/pin_paths_*.txt.")
    print(f"Clock pins left out: {' '.join(clocks)} (their insertion counts in every path of "
          f"the data pins).")
    print(f"Limits: views at most {OPTIMISM_PS} ps above flat and at most {PESSIMISM_PS} ps below.")
    print(f"Reports, logs and matched paths are in {work}; sessions took "
          f"{time.monotonic() - started:.0f} s.")
    (work / "failures.txt").write_text("".join(f"{failure}\n" for failure in failures))
    if failures:
        for failure in failures[:100]:
            print("  " + failure)
        if len(failures) > 100:
            print(f"  ... and {len(failures) - 100} more, all in {work / 'failures.txt'}")
        print(f"FAIL view check ({len(failures)} problems)")
        return 1
    print("PASS view check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
