{
  "seed": 25,
  "frames": [
    {"lines": 8, "image": "random", "config": {"gains": [86, 85, 85], "curve": [42, 244, 88, 0, 190, 192, 118, 33, 195, 205, 50, 22, 60, 108, 192, 50, 210, 25, 14, 34, 99, 96, 13, 116, 203, 235, 181, 15, 56, 101, 106, 62, 124, 16, 59, 69, 188, 44, 235, 142, 226, 90, 165, 228, 233, 204, 37, 220, 14, 169, 125, 176, 116, 159, 82, 143, 169, 150, 184, 38, 75, 141, 140, 75]}},
    {"lines": 16, "image": "random", "config": {"gains": [40, 120, 96], "curve": [0, 179, 78, 196, 175, 126, 157, 12, 208, 16, 105, 105, 104, 109, 73, 227, 77, 132, 5, 48, 222, 100, 72, 88, 122, 161, 132, 69, 163, 186, 77, 202, 117, 230, 94, 39, 78, 123, 214, 161, 116, 5, 180, 182, 189, 243, 166, 133, 34, 76, 157, 232, 218, 213, 169, 169, 60, 127, 79, 131, 58, 171, 118, 75]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [120, 70, 66], "curve": [253, 93, 37, 52, 93, 134, 179, 30, 3, 62, 172, 152, 115, 134, 137, 98, 27, 204, 221, 145, 136, 162, 101, 141, 234, 27, 183, 11, 238, 76, 50, 200, 204, 179, 213, 25, 45, 147, 45, 51, 218, 251, 189, 46, 129, 58, 172, 187, 14, 66, 235, 157, 57, 176, 131, 132, 63, 250, 0, 162, 152, 130, 23, 5]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [50, 110, 96], "curve": [3, 155, 155, 222, 19, 87, 190, 169, 181, 68, 69, 78, 120, 135, 14, 255, 243, 240, 94, 103, 121, 55, 212, 143, 75, 60, 142, 138, 122, 29, 214, 68, 192, 111, 106, 23, 62, 164, 250, 149, 200, 3, 26, 153, 69, 11, 104, 180, 75, 137, 147, 7, 64, 37, 71, 4, 71, 109, 78, 248, 76, 49, 26, 104]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [120, 70, 66], "curve": [253, 93, 37, 52, 93, 134, 179, 30, 3, 62, 172, 152, 115, 134, 137, 98, 27, 204, 221, 145, 136, 162, 101, 141, 234, 27, 183, 11, 238, 76, 50, 200, 204, 179, 213, 25, 45, 147, 45, 51, 218, 251, 189, 46, 129, 58, 172, 187, 14, 66, 235, 157, 57, 176, 131, 132, 63, 250, 0, 162, 152, 130, 23, 5]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [50, 110, 96], "curve": [3, 155, 155, 222, 19, 87, 190, 169, 181, 68, 69, 78, 120, 135, 14, 255, 243, 240, 94, 103, 121, 55, 212, 143, 75, 60, 142, 138, 122, 29, 214, 68, 192, 111, 106, 23, 62, 164, 250, 149, 200, 3, 26, 153, 69, 11, 104, 180, 75, 137, 147, 7, 64, 37, 71, 4, 71, 109, 78, 248, 76, 49, 26, 104]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [120, 70, 66], "curve": [253, 93, 37, 52, 93, 134, 179, 30, 3, 62, 172, 152, 115, 134, 137, 98, 27, 204, 221, 145, 136, 162, 101, 141, 234, 27, 183, 11, 238, 76, 50, 200, 204, 179, 213, 25, 45, 147, 45, 51, 218, 251, 189, 46, 129, 58, 172, 187, 14, 66, 235, 157, 57, 176, 131, 132, 63, 250, 0, 162, 152, 130, 23, 5]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [50, 110, 96], "curve": [3, 155, 155, 222, 19, 87, 190, 169, 181, 68, 69, 78, 120, 135, 14, 255, 243, 240, 94, 103, 121, 55, 212, 143, 75, 60, 142, 138, 122, 29, 214, 68, 192, 111, 106, 23, 62, 164, 250, 149, 200, 3, 26, 153, 69, 11, 104, 180, 75, 137, 147, 7, 64, 37, 71, 4, 71, 109, 78, 248, 76, 49, 26, 104]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [120, 70, 66], "curve": [253, 93, 37, 52, 93, 134, 179, 30, 3, 62, 172, 152, 115, 134, 137, 98, 27, 204, 221, 145, 136, 162, 101, 141, 234, 27, 183, 11, 238, 76, 50, 200, 204, 179, 213, 25, 45, 147, 45, 51, 218, 251, 189, 46, 129, 58, 172, 187, 14, 66, 235, 157, 57, 176, 131, 132, 63, 250, 0, 162, 152, 130, 23, 5]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [50, 110, 96], "curve": [3, 155, 155, 222, 19, 87, 190, 169, 181, 68, 69, 78, 120, 135, 14, 255, 243, 240, 94, 103, 121, 55, 212, 143, 75, 60, 142, 138, 122, 29, 214, 68, 192, 111, 106, 23, 62, 164, 250, 149, 200, 3, 26, 153, 69, 11, 104, 180, 75, 137, 147, 7, 64, 37, 71, 4, 71, 109, 78, 248, 76, 49, 26, 104]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [120, 70, 66], "curve": [253, 93, 37, 52, 93, 134, 179, 30, 3, 62, 172, 152, 115, 134, 137, 98, 27, 204, 221, 145, 136, 162, 101, 141, 234, 27, 183, 11, 238, 76, 50, 200, 204, 179, 213, 25, 45, 147, 45, 51, 218, 251, 189, 46, 129, 58, 172, 187, 14, 66, 235, 157, 57, 176, 131, 132, 63, 250, 0, 162, 152, 130, 23, 5]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 16, "image": "random", "config": {"gains": [50, 110, 96], "curve": [3, 155, 155, 222, 19, 87, 190, 169, 181, 68, 69, 78, 120, 135, 14, 255, 243, 240, 94, 103, 121, 55, 212, 143, 75, 60, 142, 138, 122, 29, 214, 68, 192, 111, 106, 23, 62, 164, 250, 149, 200, 3, 26, 153, 69, 11, 104, 180, 75, 137, 147, 7, 64, 37, 71, 4, 71, 109, 78, 248, 76, 49, 26, 104]}, "cut_after": {"row": 14, "col": 280}, "cut_by": "tuser"},
    {"lines": 8, "image": "random", "config": {"gains": [90, 80, 86], "curve": [78, 57, 32, 164, 104, 187, 64, 160, 212, 254, 126, 85, 167, 99, 112, 155, 110, 156, 160, 80, 239, 188, 222, 17, 90, 68, 60, 98, 24, 172, 154, 70, 104, 243, 211, 238, 59, 202, 164, 230, 65, 61, 179, 88, 58, 173, 53, 9, 4, 133, 40, 159, 148, 162, 69, 2, 232, 36, 108, 21, 173, 68, 181, 170]}}
  ]
}
