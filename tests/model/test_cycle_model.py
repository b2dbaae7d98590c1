import unittest

from model.cycle_model import Matrix, Options, Schedule


def schedule(order):
    options = Options(codewords=1, preloaded=True, phase2_order=order)
    return Schedule(Matrix([[0, 1, 2], [2, 3, 4]]), options).run()


class TinyMatrix(unittest.TestCase):
    # Counted by hand for layers (0, 1, 2) and (2, 3, 4), column 2 in both.
    # Each layer's phase 2 starts 6 cycles after its last edge, a read waits 3
    # cycles for a write command, and the second pass takes one column at a
    # time, 8 cycles from read to write.

    def test_phase2_in_read_order(self):
        result = schedule("read")
        codeword = result.codewords[0]
        self.assertEqual(codeword.issue, [
            [0, 1, 2, 13, 14, 15],
            [25, 26, 27, 38, 39, 40],
            [50, 55, 63, 74, 75, 79],
            [86, 87, 88, 99, 100, 101],
        ])
        self.assertEqual(result.iteration_cycles(codeword), [25, 25, 36, 16])
        self.assertEqual(codeword.completion, 117)
        self.assertEqual(codeword.stalls[(2, "second-pass wait")], 14)
        self.assertEqual(codeword.stalls[(2, "hazard")], 10)
        self.assertEqual(codeword.stalls[(2, "layer first edge")], 6)

    def test_phase2_in_next_layer_order(self):
        result = schedule("next")
        codeword = result.codewords[0]
        self.assertEqual(codeword.issue, [
            [0, 1, 2, 12, 13, 14],
            [24, 25, 26, 36, 37, 38],
            [50, 58, 66, 75, 76, 82],
            [87, 88, 91, 100, 101, 102],
        ])
        self.assertEqual(result.iteration_cycles(codeword), [24, 26, 37, 16])
        self.assertEqual(codeword.completion, 118)
        self.assertEqual(codeword.stalls[(1, "second-pass wait")], 11)


if __name__ == "__main__":
    unittest.main()
