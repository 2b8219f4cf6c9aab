import numpy as np

GLYPH_WIDTH = 6
GLYPH_HEIGHT = 9
TITLE_HEIGHT = 12


class Font:
    def __init__(self, rng, count=64):
        self.glyphs = np.zeros((count, GLYPH_HEIGHT, GLYPH_WIDTH), bool)
        self.glyphs[:, 1:8, 0:5] = rng.random((count, 7, 5)) < 0.42

    def write(self, image, rng, top, left, right, ink):
        column = left
        while column + GLYPH_WIDTH <= right:
            word = int(rng.integers(2, 9))
            for _ in range(word):
                if column + GLYPH_WIDTH > right:
                    break
                glyph = self.glyphs[rng.integers(len(self.glyphs))]
                cell = image[top:top + GLYPH_HEIGHT, column:column + GLYPH_WIDTH]
                cell[glyph[:cell.shape[0], :cell.shape[1]]] = ink
                column += GLYPH_WIDTH
            column += GLYPH_WIDTH


def text_page(rng, font, width, height, paper, ink, pitch=11):
    page = np.full((height, width), paper, np.uint8)
    for top in range(2, height - GLYPH_HEIGHT, pitch):
        if rng.random() < 0.15:
            continue
        left = 3 + GLYPH_WIDTH * int(rng.integers(0, 3))
        right = int(rng.integers(width // 3, width - 2))
        font.write(page, rng, top, left, right, ink)
    return page


# Rows of cells between long horizontal rules, with a column rule between cells.
def table_page(rng, font, width, height, columns=4, pitch=11, paper=246, rule=70, ink=35):
    page = np.full((height, width), paper, np.uint8)
    edges = sorted(int(edge) for edge in rng.choice(np.arange(24, width - 24), columns - 1, replace=False))
    for top in range(0, height - GLYPH_HEIGHT, pitch):
        for left, right in zip([1] + edges, edges + [width - 1]):
            font.write(page, rng, top + 1, left + 2, right - 1, ink)
    page[::pitch, :] = rule
    page[:, edges] = rule + 40
    return page


def gradient(width, height, start, stop, vertical=True):
    ramp = np.linspace(start, stop, height if vertical else width)
    if vertical:
        return np.repeat(ramp[:, None], width, axis=1).astype(np.uint8)
    return np.repeat(ramp[None, :], height, axis=0).astype(np.uint8)


def blit(canvas, image, left, top):
    height, width = image.shape
    x0, y0 = max(left, 0), max(top, 0)
    x1, y1 = min(left + width, canvas.shape[1]), min(top + height, canvas.shape[0])
    if x0 < x1 and y0 < y1:
        canvas[y0:y1, x0:x1] = image[y0 - top:y1 - top, x0 - left:x1 - left]


class Window:
    def __init__(self, rng, font, width, height, left, top, motion=(0, 0), title=120, paper=228,
                 scroll_area=None, scroll_speed=0, table_columns=0):
        self.left = left
        self.top = top
        self.motion = motion
        self.frame = np.full((height, width), paper, np.uint8)
        self.frame[1:TITLE_HEIGHT, 1:-1] = title
        font.write(self.frame, rng, 2, 4, width // 2, 245)
        self.frame[0, :] = self.frame[-1, :] = 52
        self.frame[:, 0] = self.frame[:, -1] = 52
        self.frame[TITLE_HEIGHT, 1:-1] = 90
        body = self.frame[TITLE_HEIGHT + 1:-1, 1:-1]
        body[:] = text_page(rng, font, body.shape[1], body.shape[0], paper, 30)
        self.scroll_area = scroll_area
        self.scroll_speed = scroll_speed
        if scroll_area is not None:
            area_left, area_top, area_width, area_height = scroll_area
            lines = area_height + 64 * max(scroll_speed, 1) + 64
            if table_columns:
                self.document = table_page(rng, font, area_width, lines, table_columns)
            else:
                self.document = text_page(rng, font, area_width, lines, 242, 24, pitch=10)
            self.document_start = 32 * max(scroll_speed, 1)

    def position(self, step):
        return self.left + self.motion[0] * step, self.top + self.motion[1] * step

    def image(self, step):
        image = self.frame.copy()
        if self.scroll_area is not None:
            left, top, width, height = self.scroll_area
            start = self.document_start + self.scroll_speed * step
            image[top:top + height, left:left + width] = self.document[start:start + height]
        return image


class NoiseBox:
    def __init__(self, seed, left, top, width, height):
        self.seed = seed
        self.rectangle = (left, top, width, height)

    def draw(self, canvas, step):
        left, top, width, height = self.rectangle
        rng = np.random.default_rng((self.seed, step + 1000))
        blit(canvas, rng.integers(0, 256, (height, width), np.uint8), left, top)


class Desktop:
    def __init__(self, seed):
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.font = Font(self.rng)
        self.windows = []
        self.boxes = []
        self.background = (64, 104)
        self.taskbar = None

    def window(self, width, height, left, top, **options):
        window = Window(self.rng, self.font, width, height, left, top, **options)
        self.windows.append(window)
        return window

    def noise(self, left, top, width, height):
        self.boxes.append(NoiseBox((self.seed, len(self.boxes)), left, top, width, height))

    def render(self, step, width, height):
        canvas = gradient(width, height, *self.background)
        for window in self.windows:
            left, top = window.position(step)
            blit(canvas, window.image(step), left, top)
        for box in self.boxes:
            box.draw(canvas, step)
        if self.taskbar is not None:
            canvas[height - self.taskbar:, :] = 140
            canvas[height - self.taskbar, :] = 200
            self.font.write(canvas, np.random.default_rng(self.seed), height - self.taskbar + 2, 4,
                            min(width, 96), 20)
        return canvas
