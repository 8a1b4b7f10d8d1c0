import argparse
import json
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
JUDGED = ("slow", "fast")


def read_session(path):
    """Figures of one timing session, or the reason that it cannot be used."""
    if not path.exists():
        return None, f"{path} is missing"
    worst, groups, unchecked, read, exit_code, done = {}, {}, None, None, None, False
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "WORST" and len(words) == 4:
            worst[(words[1], words[2])] = float(words[3])
        elif words[0] == "GROUP" and len(words) == 6:
            groups[tuple(words[1:5])] = float(words[5])
        elif words[0] == "UNCHECKED" and len(words) == 2:
            unchecked = int(words[1])
        elif words[0] == "READ" and len(words) == 2:
            read = words[1]
        elif words[0] == "EXIT" and len(words) == 2:
            exit_code = int(words[1])
        elif line == "SESSION DONE":
            done = True
    if exit_code != 0 or not done:
        return None, f"{path} ended with exit {exit_code} before its figures"
    if read is None or unchecked is None:
        return None, f"{path} has no READ or UNCHECKED line"
    for corner in CORNERS:
        for check in ("setup", "hold"):
            if (corner, check) not in worst:
                return None, f"{path} has no worst {check} at {corner}"
    return {"worst": worst, "groups": groups, "unchecked": unchecked, "read": read}, None


def signoff_figures(text):
    reports = {}
    for item in text:
        level, _, path = item.partition("=")
        path = Path(path)
        if path.exists():
            reports[level] = json.loads(path.read_text()).get("figures", {})
    return reports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--signoff", action="append", default=[])
    options = parser.parse_args()
    signoff = signoff_figures(options.signoff)

    passed = failed = 0
    problems = []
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
            if project["unchecked"] != handoff["unchecked"]:
                failed += 1
                problems.append(f"{level} {mode}: {project['unchecked']} unchecked endpoints with the project's"
                                f" constraints, {handoff['unchecked']} with the hand-off file")
            else:
                passed += 1

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"tolerance {options.tolerance} ps; sign-off figures from its own one-corner sessions, not judged")
    print(f"VIEWS CHECK {'PASS' if failed == 0 and passed else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed else 1


if __name__ == "__main__":
    sys.exit(main())
