import os
import tempfile
import unittest

from ztcard import weights

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASE_WEIGHTS = os.path.join(ROOT, "tests", "cases", "weights.hex")


def bitwise_crc(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(17, -1, -1):
            feedback = (crc >> 31 ^ word >> bit) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc


class CrcTest(unittest.TestCase):
    def test_set_check_values(self):
        self.assertEqual(weights.words_crc([0] * 672), 0xA4684FB8)
        self.assertEqual(weights.words_crc([0x3FFFF] * 672), 0xCF9B5F0A)

    def test_image_check_values(self):
        self.assertEqual(weights.image_crc([0] * 13522), 0x7978C4A9)
        self.assertEqual(weights.image_crc([0x3FFFF] * 13522), 0x8D9BBC10)

    def test_against_bitwise(self):
        words = weights.read_store_hex(CASE_WEIGHTS)
        crcs = weights.set_crcs(words)
        self.assertEqual(len(crcs), 21)
        for n in (0, 7, 19):
            self.assertEqual(crcs[n], bitwise_crc(words[672 * n:672 * (n + 1)]))
        self.assertEqual(crcs[20], bitwise_crc(words[13440:]))

    def test_signed_words_are_masked(self):
        self.assertEqual(weights.words_crc([-1] * 672), 0xCF9B5F0A)


class FileTest(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.directory.cleanup()

    def path(self, name, content):
        path = os.path.join(self.directory.name, name)
        with open(path, "wb" if isinstance(content, bytes) else "w") as handle:
            handle.write(content)
        return path

    def test_store_hex(self):
        words = weights.read_model_file(CASE_WEIGHTS)
        with open(CASE_WEIGHTS) as handle:
            lines = handle.read().split()
        self.assertEqual(len(words), 13522)
        self.assertEqual(words, [int(line, 16) for line in lines])
        self.assertTrue(all(0 <= word < 1 << 18 for word in words))

    def test_flash_image(self):
        words = weights.read_store_hex(CASE_WEIGHTS)
        image = weights.flash_image(words)
        self.assertEqual(len(image), 40578)
        self.assertEqual(image[:8], bytes.fromhex("5A564657000034D2"))
        self.assertEqual(image[8:11], words[0].to_bytes(3, "big"))
        self.assertEqual(weights.read_model_file(self.path("image.bin", image)), words)
        corrupt = bytearray(image)
        corrupt[8 + 3 * 100 + 2] ^= 1
        with self.assertRaisesRegex(weights.ImageError, "CRC"):
            weights.read_flash_image(bytes(corrupt))

    def test_bad_store_files(self):
        bad = {
            "short": "00000\n" * 13521,
            "wide": "00000\n" * 13521 + "40000\n",
            "not hex": "00000\n" * 13521 + "0000g\n",
        }
        for name, text in bad.items():
            with self.subTest(name):
                with self.assertRaises(weights.ImageError):
                    weights.read_model_file(self.path(name + ".hex", text))


if __name__ == "__main__":
    unittest.main()
