import argparse
import concurrent.futures
import glob
import json
import os
import shlex
import sys
import time

from run import ROOT, CheckFailed, poppy, run_logged


def bench_files(replace, design_path="design.json"):
    with open(os.path.join(ROOT, design_path)) as handle:
        design = json.load(handle)
    replacements = dict(item.split("=", 1) for item in replace)
    files = [replacements.pop(path, path) for path in design["files"]]
    if replacements:
        raise CheckFailed(f"replacements name files outside the design: {sorted(replacements)}")
    files += sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "sim", "*.sv")))
    files += design["bench"]["files"]
    return design["bench"], files


def run_one(tool, list_path, top, plusargs, work, index, timeout):
    log = os.path.join(work, f"run_{index:02d}.log")
    start = time.time()
    try:
        status = run_logged([tool, "sim", "-f", list_path, "--top", top, "--seed", "1"] + shlex.split(plusargs),
                            log, timeout)
    except CheckFailed as error:
        return plusargs, False, str(error), time.time() - start
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    last = lines[-1] if lines else "(no output)"
    return plusargs, status == 0 and last == "BENCH PASS", f"exit {status}, last line '{last}'", time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Every run of the top-level bench on the RTL in the four-state simulator.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--replace", nargs="*", default=[], metavar="RTL=COPY")
    parser.add_argument("--only", nargs="*", help="plusargs of the runs to make, all by default")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        tool = poppy()
        bench, files = bench_files(arguments.replace, arguments.design)
        for path in files:
            if not os.path.isfile(os.path.join(ROOT, path)):
                raise CheckFailed(f"missing file {path}")
        runs = bench["plusargs"]
        if arguments.only:
            runs = [run for run in runs if run in arguments.only]
        if not runs:
            raise CheckFailed("no bench runs to make")
    except (CheckFailed, OSError, KeyError) as error:
        print(f"bench four-state: FAIL: {error}")
        return 1

    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    timeout = 10 * int(bench.get("seconds", 60))

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
        futures = [pool.submit(run_one, tool, list_path, bench["top"], plusargs, work, index, timeout)
                   for index, plusargs in enumerate(runs)]
        results = [future.result() for future in futures]

    width = max(len(plusargs) for plusargs, *_ in results)
    for plusargs, passed, detail, seconds in results:
        print(f"  {plusargs:<{width}}  {'pass' if passed else 'FAIL'}  {seconds:5.1f} s  {detail}")
    passed = sum(result[1] for result in results)
    print(f"bench_four_state: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
