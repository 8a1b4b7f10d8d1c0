import argparse
import json
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
JUDGED = ("slow", "fast")
KEYWORDS = ("WORST", "GROUP", "ENDPOINT", "ENDPOINTS", "INPUT", "INPUTS", "UNCHECKED", "READ", "EXIT")
FIGURES = ("slow setup", "slow hold", "fast setup", "fast hold")
SHOWN = 20


def read_session(path):
    """Figures of one timing session, or the reason that it cannot be used."""
    if not path.exists():
        return None, f"{path} is missing"
    worst, groups, unchecked, read, exit_code, done = {}, {}, None, None, None, False
    endpoints, inputs, counts = {}, {}, {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "WORST" and len(words) == 4:
                worst[(words[1], words[2])] = float(words[3])
            elif words[0] == "GROUP" and len(words) == 6:
                groups[tuple(words[1:5])] = float(words[5])
            elif words[0] == "ENDPOINT" and len(words) == 6:
                endpoints[words[1]] = tuple(figure(word) for word in words[2:])
            elif words[0] == "INPUT" and len(words) == 6:
                inputs[words[1]] = tuple(figure(word) for word in words[2:])
            elif words[0] in ("ENDPOINTS", "INPUTS", "UNCHECKED") and len(words) == 2:
                counts[words[0]] = int(words[1])
            elif words[0] == "READ" and len(words) == 2:
                read = words[1]
            elif words[0] == "EXIT" and len(words) == 2:
                exit_code = int(words[1])
            elif line == "SESSION DONE":
                done = True
            elif words[0] in KEYWORDS:
                return None, f"{path} line {number} cannot be read: {line[:120]}"
        except ValueError:
            return None, f"{path} line {number} cannot be read: {line[:120]}"
    if exit_code != 0 or not done:
        return None, f"{path} ended with exit {exit_code} before its figures"
    if read is None or "UNCHECKED" not in counts:
        return None, f"{path} has no READ or UNCHECKED line"
    unchecked = counts["UNCHECKED"]
    if counts.get("ENDPOINTS") != len(endpoints) or not endpoints:
        return None, f"{path} lists {len(endpoints)} endpoints against its count {counts.get('ENDPOINTS')}"
    if counts.get("INPUTS") != len(inputs):
        return None, f"{path} lists {len(inputs)} input ports against its count {counts.get('INPUTS')}"
    for corner in CORNERS:
        for check in ("setup", "hold"):
            if (corner, check) not in worst:
                return None, f"{path} has no worst {check} at {corner}"
    return {"worst": worst, "groups": groups, "unchecked": unchecked, "read": read,
            "endpoints": endpoints, "inputs": inputs}, None


def figure(word):
    return None if word == "-" else float(word)


def shown(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return "/".join(shown(item) for item in value)
    return f"{value:.3f}"


def differences(project, handoff, labels, tolerance):
    """Every pin whose figures differ between the two sessions, or that only one of them lists."""
    found = []
    for name in sorted(set(project) | set(handoff)):
        mine, theirs = project.get(name), handoff.get(name)
        if mine is None or theirs is None:
            found.append((name, "all", mine, theirs))
            continue
        for label, one, other in zip(labels, mine, theirs):
            if (one is None) != (other is None) or (one is not None and abs(other - one) > tolerance):
                found.append((name, label, one, other))
    return found


def signoff_figures(text, levels):
    reports, notes = {}, []
    for item in text:
        level, _, path = item.partition("=")
        path = Path(path)
        if path.exists():
            reports[level] = json.loads(path.read_text()).get("figures", {})
        else:
            notes.append(f"sign-off report of {level} not found at {path}, its column shows -")
    for level in levels:
        if level not in reports and not any(item.startswith(f"{level}=") for item in text):
            notes.append(f"no sign-off report given for {level}, its column shows -")
    return reports, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--signoff", action="append", default=[])
    options = parser.parse_args()
    signoff, notes = signoff_figures(options.signoff, options.levels.split())

    passed = failed = 0
    problems, sweeps = [], []
    print(f"{'level':9} {'mode':6} {'corner':8} {'check':6} {'project':>10} {'hand-off':>10} {'diff':>7}"
          f" {'sign-off':>10}  verdict")
    for level in options.levels.split():
        for mode in options.modes.split():
            project, problem = read_session(options.folder / f"{level}_{mode}_project.log")
            handoff, other = read_session(options.folder / f"{level}_{mode}_handoff.log")
            if problem or other:
                failed += 1
                problems += [text for text in (problem, other) if text]
                continue
            if not handoff["read"].endswith(f"{level}_{mode}.sdc"):
                failed += 1
                problems.append(f"{level} {mode}: the hand-off session read {handoff['read']}")
                continue

            # worst slack of each corner, judged at slow and fast
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    mine = project["worst"][(corner, check)]
                    theirs = handoff["worst"][(corner, check)]
                    difference = theirs - mine
                    figure = signoff.get(level, {}).get(f"{check}_slack_{mode}_{CORNERS[corner]}_ns")
                    figure = f"{figure * 1000:10.3f}" if figure is not None else f"{'-':>10}"
                    if corner in JUDGED:
                        good = abs(difference) <= options.tolerance
                        passed, failed = passed + good, failed + (not good)
                        verdict = "agree" if good else "DISAGREE"
                    else:
                        verdict = "shown"
                    print(f"{level:9} {mode:6} {corner:8} {check:6} {mine:10.3f} {theirs:10.3f}"
                          f" {difference:7.3f} {figure}  {verdict}")

            # every path group's worst endpoint, and the endpoints left without a check
            for key in sorted(set(project["groups"]) | set(handoff["groups"])):
                mine = project["groups"].get(key)
                theirs = handoff["groups"].get(key)
                if mine is None or theirs is None or abs(theirs - mine) > options.tolerance:
                    failed += 1
                    problems.append(f"{level} {mode}: group {' '.join(key)} reads {mine} with the project's"
                                    f" constraints and {theirs} with the hand-off file")
                else:
                    passed += 1
            # every endpoint and every input port at slow and fast
            endpoint_differences = differences(project["endpoints"], handoff["endpoints"], FIGURES, options.tolerance)
            input_differences = differences(project["inputs"], handoff["inputs"], FIGURES, options.tolerance)
            for found in (endpoint_differences, input_differences):
                passed, failed = passed + (not found), failed + bool(found)
            sweeps.append((level, mode, len(set(project["endpoints"]) | set(handoff["endpoints"])),
                           len(set(project["inputs"]) | set(handoff["inputs"])),
                           endpoint_differences, input_differences))

            if project["unchecked"] != handoff["unchecked"]:
                failed += 1
                problems.append(f"{level} {mode}: {project['unchecked']} unchecked endpoints with the project's"
                                f" constraints, {handoff['unchecked']} with the hand-off file")
            else:
                passed += 1

    print()
    print(f"{'level':9} {'mode':6} {'endpoints':>9} {'differ':>6} {'inputs':>6} {'differ':>6}")
    for level, mode, endpoint_count, input_count, endpoint_differences, input_differences in sweeps:
        endpoints_differing = len({item[0] for item in endpoint_differences})
        inputs_differing = len({item[0] for item in input_differences})
        print(f"{level:9} {mode:6} {endpoint_count:9} {endpoints_differing:6} {input_count:6} {inputs_differing:6}")
    for level, mode, _, _, endpoint_differences, input_differences in sweeps:
        for kind, found in (("endpoint", endpoint_differences), ("input", input_differences)):
            for name, label, mine, theirs in found[:SHOWN]:
                print(f"DIFFER {level} {mode} {kind} {name} {label}: {shown(mine)} with the project's constraints,"
                      f" {shown(theirs)} with the hand-off file")
            if len(found) > SHOWN:
                print(f"DIFFER {level} {mode}: {len(found) - SHOWN} more {kind} differences")
            if found:
                problems.append(f"{level} {mode}: {len(found)} {kind} figures differ")

    print()
    for problem in problems:
        print(f"FAIL {problem}")
    for note in notes:
        print(note)
    print(f"tolerance {options.tolerance} ps; sign-off figures from its own one-corner sessions, shown and not judged")
    print(f"VIEWS CHECK {'PASS' if failed == 0 and passed else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed else 1


if __name__ == "__main__":
    sys.exit(main())
