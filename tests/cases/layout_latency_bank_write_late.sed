# expect: k = 1 alone: group 1 written at edge 6
# check: latency scu_bank
/^\s*fakeregfile_64x64 \\u_data\.g_sram\[[0-7]\]\.u_sram\.u_macro /,/;/{
    /\.wen_in(/{
        h
        s/\.wen_in(\([^)]*\))/.wen_in(\1_late)/
    }
    /\.wclk(/H
    /;/{
        G
        s/^\(.*;\)\n\s*\.wen_in(\([^)]*\)),\n\s*\.wclk(\([^)]*\)),$/\1\n DFFHQx4_ASAP7_75t_R \2_late_flop (.D(\2),\n    .CLK(\3),\n    .Q(\2_late));/
    }
}
