import argparse
import hashlib
import json
import pathlib
import re
import sys

LEVELS = ("jmm_tile", "jmm_top")


class CannotRun(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drops(path, level, root):
    """Worst static drop in percent of the supply for each rail, from one sign-off report."""
    if not path.exists():
        raise CannotRun(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise CannotRun(f"{path} is the report of {report.get('name')!r}, not {level}")
    if "ir" in report.get("not_run", []):
        raise CannotRun(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check")

    # Stale report: the database it judged is not the one on disk
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith(".odb"):
            continue
        database = root / name
        if not database.exists():
            raise CannotRun(f"{path} judged {name}, which no longer exists")
        if sha256(database) != digest:
            raise CannotRun(f"{path} is older than {name}; run sign-off again")

    rails = {}
    for item in check.get("items", []):
        named = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not named:
            continue
        value = re.match(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not value:
            raise CannotRun(f"{path}: cannot read the drop of {named[1]} from {item.get('text')!r}")
        rails[named[1]] = float(value[1])
    if not rails:
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise CannotRun(f"{path}: the ir check gave no drop per rail ({check.get('status')}: {reasons})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CannotRun(f"{path} has no figure ir_drop_pct")
    if abs(max(rails.values()) - figure) > 1e-3 * max(1.0, figure):
        raise CannotRun(f"{path}: the rails' worst {max(rails.values())} differs from ir_drop_pct {figure}")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, type=pathlib.Path, help="report.json of jmm_tile")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="report.json of jmm_top")
    parser.add_argument("--root", default=".", type=pathlib.Path, help="project root the reports' inputs count from")
    parser.add_argument("--limit", default=3.0, type=float, help="limit per rail in percent of the supply")
    options = parser.parse_args()

    try:
        found = {level: drops(path, level, options.root) for level, path in zip(LEVELS, (options.tile, options.top))}
        if set(found["jmm_tile"]) != set(found["jmm_top"]):
            raise CannotRun(f"the rails differ between the levels: {sorted(found['jmm_tile'])} and {sorted(found['jmm_top'])}")
    except CannotRun as error:
        print(f"CHECK ir_total jmm_top FAIL: {error}")
        return 1

    worst = 0.0
    figures = []
    for rail in sorted(found["jmm_top"]):
        tile, top = found["jmm_tile"][rail], found["jmm_top"][rail]
        total = tile + top
        worst = max(worst, total)
        figures.append(f"{rail}_pct {total:.3f} ({tile:.3f} tile + {top:.3f} top)")
    verdict = "PASS" if worst <= options.limit else "FAIL"
    print(f"CHECK ir_total jmm_top {verdict} ir_drop_pct {worst:.3f} limit_pct {options.limit:g} " + " ".join(figures))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
