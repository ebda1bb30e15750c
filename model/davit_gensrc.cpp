// davit synthetic sources
#include "davit_model.hpp"

#include <cstdio>
#include <cstdlib>
#include <string>

using namespace davit;

int main(int argc, char **argv)
{
    if (argc != 4 && argc != 5) {
        std::fprintf(stderr, "usage: davit_gensrc full|short pattern out.hex [frame]\n"
                             "  patterns: grid, zoneplate, bars, framenum\n");
        return 2;
    }
    std::string size = argv[1];
    Params params;
    if (size == "full")
        params = Params::full();
    else if (size == "short")
        params = Params::short_frame();
    else {
        std::fprintf(stderr, "davit_gensrc: unknown size %s\n", size.c_str());
        return 2;
    }
    Pattern pattern;
    if (!pattern_from_name(argv[2], pattern)) {
        std::fprintf(stderr, "davit_gensrc: unknown pattern %s\n", argv[2]);
        return 2;
    }
    int frame = argc == 5 ? std::atoi(argv[4]) : 0;

    // write one word per line behind a title comment
    Source source = make_source(params, pattern, frame);
    std::FILE *file = std::fopen(argv[3], "w");
    if (!file) {
        std::fprintf(stderr, "davit_gensrc: cannot write %s\n", argv[3]);
        return 1;
    }
    std::fprintf(file, "// davit_gensrc %s %s %dx%d frame %d\n", size.c_str(), argv[2], params.W, params.H, frame);
    for (uint32_t word : source.words)
        std::fprintf(file, "%08x\n", word);
    if (std::fclose(file) != 0) {
        std::fprintf(stderr, "davit_gensrc: cannot write %s\n", argv[3]);
        return 1;
    }
    std::printf("davit_gensrc: %s %s %dx%d, %zu words -> %s\n", size.c_str(), argv[2], params.W, params.H,
                source.words.size(), argv[3]);
    return 0;
}
