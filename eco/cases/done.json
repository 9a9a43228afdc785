{
  "seed": 31,
  "frames": [
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "ramp", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "bars", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}, "cut_after": 3000, "cut_by": "tuser"},
    {"lines": 8, "image": "extremes", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}, "cut_after": 2000, "cut_by": "core_reset"},
    {"lines": 8, "image": "flat", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "ramp", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "bars", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "extremes", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "ramp", "config": {"gains": [86, 85, 85], "curve": "reset"}},
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": "reset"}}
  ]
}
