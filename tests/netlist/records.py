"""Result records and tables shared by the netlist simulations."""
import contextlib
import fcntl
import json
from pathlib import Path


@contextlib.contextmanager
def locked(path):
    # Runs in parallel update the same record.
    with open(path, "a") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        yield


def load(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        return {}
    data = json.loads(path.read_text())
    data.pop("generated", None)
    return data


def save(path, data, generator):
    # The note goes on the first line, which json.dump would leave as a bare brace.
    body = json.dumps(data, indent=1)
    note = json.dumps(f"by {generator}, do not edit")
    Path(path).write_text('{"generated": ' + note + (",\n" + body[2:] if data else "}") + "\n")


def read_source(folder):
    path = Path(folder) / "source.json"
    return json.loads(path.read_text()) if path.is_file() else None


def describe(source, caveat=True):
    """One paragraph on where a netlist came from, with the caveat for a database that is not the final one."""
    if not source:
        return "The source of the netlist was not recorded."
    changed = source.get("changed") or []
    commit = f"commit {source['commit']}"
    if changed:
        commit += f" with uncommitted changes in {', '.join(changed)}"
    text = (f"The netlist was written from ``{source['path']}`` (sha1 {source['sha1']}, dated {source['date']}) "
            f"with the repository at {commit}.")
    if source.get("removed"):
        text += f" The writer left out {source['removed']}."
    if caveat and not source.get("final"):
        text += (f" This is not the final database, so the figures stand only until a run on "
                 f"``{source['final_path']}`` replaces them.")
    return text


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return lines


def build_record(name):
    """The record and table of one test in the build folder, as (json, rst).

    Runs write their results under $BUILD_ROOT/results/NAME (build/ by
    default), never into the committed copies in tests/NAME, so a run leaves
    the work tree clean. A build record starts as a copy of the committed one,
    so that sections which a run does not repeat keep their own source lines
    (RESULTS_SEED=0 starts it empty, for a layout other than the release's);
    'make results' copies the build's files back over the committed ones.
    """
    import os
    import shutil
    root = Path(__file__).resolve().parents[2]
    build = Path(os.environ.get("BUILD_ROOT") or root / "build") / "results" / name
    build.mkdir(parents=True, exist_ok=True)
    record = build / "results.json"
    committed = root / "tests" / name / "results.json"
    if not record.exists() and committed.is_file() and os.environ.get("RESULTS_SEED", "1") != "0":
        shutil.copyfile(committed, record)
    return record, build / "results.rst"
