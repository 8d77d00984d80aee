#!/usr/bin/env python3
"""Held BUDGET write trace at the b1024 derivative's clock ratio"""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import budget_wait_trace  # noqa: E402

# Time the steps in the harness's units of 10/23 ns, in which hclk rises every 46 and clk every 20
budget_wait_trace.UNIT_NS = 10.0 / 23

if __name__ == "__main__":
    budget_wait_trace.main()
